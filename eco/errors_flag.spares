# ERROR FLAG
# u_regs.errors takes ~(reset | clear) & (errors | event_seen[10] | event_seen[11] |
# event_seen[12]). The group lies between the event registers and the clear logic.
spare  spare_control_g13_nand2_0  NAND2x1_ASAP7_75t_L   A=u_regs._0432_  B=u_regs._0433_  Y=eco_errors_seen_a        # event_seen[10] | event_seen[11]
spare  spare_control_g13_nand2_1  NAND2x1_ASAP7_75t_L   A=u_regs._0434_  B=eco_errors_n   Y=eco_errors_seen_b        # event_seen[12] | errors
spare  spare_control_g13_nor2_0   NOR2x1_ASAP7_75t_L    A=eco_errors_seen_a  B=eco_errors_seen_b  Y=eco_errors_quiet  # no event and errors low
spare  spare_control_g13_nor2_1   NOR2x1_ASAP7_75t_L    A=eco_errors_quiet  B=u_regs._0451_  Y=eco_errors_next     # low on reset or clear
spare  spare_control_g13_dff_0    DFFHQNx1_ASAP7_75t_L  D=eco_errors_next  QN=eco_errors_n                         # errors register, clock unchanged
spare  spare_control_g13_inv_0    INVx2_ASAP7_75t_L     A=eco_errors_n  Y=eco_errors                                # errors

# STATUS READ
# Bit 31 of the read value gains STATUS & errors ahead of the answer's qualifier. The
# group lies beside the read data register. The inverter is taken beside the flop
# instead, which costs no wire and leaves this group's inverter to the APB read
# data registers, whose only other one lies 21.7 um away.
spare  spare_control_g19_ao22_0   AO22x1_ASAP7_75t_L    A1=u_regs._0547_  A2=eco_errors  B1=u_regs._0769_  Y=eco_read_value_31  # STATUS & errors | counter bit 31
rewire u_regs._2404_              AO32x1_ASAP7_75t_L    A1=eco_read_value_31                                        # read data bit 31 takes the new value
