.PHONY: release-1.1-pins

# RELEASE 1.1 OUTLINE AND PINS
# release/1.1/hsp_pins.def is generated: the die, rows, macros and pins of the release 1.1 layout,
# rebuilt by that release's own make from its commit (0ebe098). It is the start of the frozen check,
# which holds the new layout to the pins and outline that the chip already has.
RELEASE_1_1 = build/release-1.1

release-1.1-pins:
	rm -rf $(RELEASE_1_1)
	mkdir -p $(RELEASE_1_1)/source $(RELEASE_1_1)/build
	git archive 0ebe098 | tar -x -C $(RELEASE_1_1)/source
	ln -s $(CURDIR)/$(RELEASE_1_1)/build $(RELEASE_1_1)/source/build
	$(MAKE) --no-print-directory -C $(RELEASE_1_1)/source start eco-final
	python3 flow/pins_def.py $(RELEASE_1_1)/build/flow/results/sky130hd/hsp/base/6_final.def \
		sky130_sram_2kbyte_1rw1r_32x512_8 release/1.1/hsp_pins.def \
		"Outline, macros and pins of hsp release 1.1, written by make release-1.1-pins"
