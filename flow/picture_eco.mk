# PICTURE OF THE PATCH
# The wires of the nets that the patch changed, over the cells around them: the
# used spares, the cells on the tapped nets and the rest in outline, with the
# densest group of spares drawn again, enlarged. It is drawn in 11 colours, so
# the cut to 16 loses none of them.
.PHONY: picture-eco

PICTURE_ECO_LEFS := $(shell echo 'source flow/config.tcl; puts "$$tech_lef $$cell_lefs"' | tclsh)

picture-eco: doc/layout_eco.png

doc/layout_eco.png: $(ECO_BUILD)/final.def flow/picture_eco.py $(ECO_SPARE_PATCH) | eco-inputs
	$(LAYOUT_MERGE) -rd def_file=$< -rd 'lef_files=$(PICTURE_ECO_LEFS)' -rd patch_file=$(ECO_SPARE_PATCH) \
	  -rd nets_file=$(ECO_BUILD)/changed_nets.txt -rd output=$(ECO_BUILD)/layout_eco.png -r flow/picture_eco.py \
	  > $(ECO_BUILD)/picture_eco.log 2>&1 || (tail -5 $(ECO_BUILD)/picture_eco.log; false)
	grep "^Picture" $(ECO_BUILD)/picture_eco.log
	convert $(ECO_BUILD)/layout_eco.png -colors 16 PNG8:$@
