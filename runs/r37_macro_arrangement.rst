r37: the derivative's macros in pairs or in one column
======================================================

The derivative's lane bands are 70.47 um tall in all, and six macros in one column need
6 x 17.88 = 107.3 um. Two arrangements were laid out to the clock tree from the same
netlist (28,994 cells), outline, bands and pins, and compared with
``flow/macro_arrangement.tcl`` on each clock tree database (SS, estimated wires):

* pairs: macros 0 to 2 in a west column at x = 20 um, 3 to 5 in an east column at 33 um,
  macro j beside macro j + 3, the pairs on a pitch of 23.49 um (the lane bands' height
  over three), centred at 12.8, 36.3 and 59.8 um;
* column: the eight-lane block's column at x = 20 um, closed up to 17.88 um from the
  south edge of the core, so that macros 4 and 5 stand in the control band and the top
  macro reaches 37 um into it.

Both ran in scratch copies of the working tree at e681fa4, with two stand-ins that the
later runs do not have: the spare stage printed its reach misses (27 to 29 um, the old
plan) instead of stopping, and the M9 strap at 68 um under the cut VSS pads was left out,
because the grid generator refused it before the grid change of that commit.

==============================================  ==================  ==================
Figure at the clock tree stage                  Pairs               Column
==============================================  ==================  ==================
Setup after placement / clock tree (ps)         +92.8 / +101.5      +108.7 / +53.2
Hold after the clock tree (ps)                  +7.9                +10.0
Read data through X0, setup (ps)                +173.1              +170.7
Address, enables and data into the macros (ps)  +681.5              +616.6
Ingress, from the in_* pins (ps)                +158.7              +153.7
Hold cells at the macro inputs                  355                 338
Nets across a macro on M6 / free M6 tracks      40, 46, 40 / 226    none
Global route                                    no overflow         7 gcell edges short
Register spread at SS / FF (ps)                 45.6 / 34.8         35.3 / 23.4
==============================================  ==================  ==================

The column's global route ends congested (GRT-0115): 15% of the die asks for more than
115% of its tracks, up to 133% at (52.4, 70.7) um, where the control band meets lane 3
east of the macros. The two macros in the control band push the match and write-back
cells east and south, against the lane slices. With pairs the control band is whole, and
the global route has no overflow. Only M6 runs east-west over the macros' blockage, and
the west column's nets across the east column take at most 46 of the 226 free M6 tracks
over a macro (20%). The read data and ingress paths differ by 5 ps or less, and the
address path has 65 ps more with pairs. Pairs take 17 more hold cells at the macro inputs
(5%), in the channel between the columns.

We take the pairs. The register spread of 45.6 ps at the clock tree stage is the
scratch run's, with the old spare plan; the next layout's tree (r38) gave its own. The
pictures show each placement by unit.

.. image:: r37_pairs_placed.png

.. image:: r37_column_placed.png
