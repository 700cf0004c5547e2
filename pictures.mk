# pictures of the routed top for the README and the release record, drawn by OpenROAD's viewer without a
# display from the top's DEF. The routed database is not listed as a prerequisite, so that a picture never
# starts the flow: each picture is drawn again on every call and its script stops on a missing DEF.

PICTURE_DIR = build/pictures
PICTURE_TOP_DEF = build/meq_top/results/sky130hd/meq_top/base/6_final.def
PICTURE_TOP_LEFS = $(TECH_LEF) $(STD_LEF) $(SRAM_LEFS) build/meq_stream/abstract/meq_stream.lef
PICTURE_THREADS ?= 4

# the build carries no commit of its own, so the caption names the commit of this work tree and its
# changed files, leaving out the copies in doc/
PICTURE_SOURCE = $(PICTURE_DIR)/source.txt
PICTURE_DOCS = doc/layout.png doc/clock_tree.png

PICTURE_LAYOUT_TITLE = meq_top routed
PICTURE_CLOCK_TITLE = meq_top routed, core_clk tree

# about 1.4 um a pixel, so the top's 2,806 um fill some 2,000 pixels
PICTURE_TOP_RESOLUTION = 1.4

# $(call picture_top,script,title,def,out)
define picture_top
QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(PICTURE_TOP_LEFS)" PICTURE_LIB=$(TYP_LIB) PICTURE_DEF=$(3) \
  PICTURE_OUT=$(4) PICTURE_RESOLUTION=$(PICTURE_TOP_RESOLUTION) PICTURE_SOURCE=$(PICTURE_SOURCE) PICTURE_TITLE="$(2)" \
  timeout 900 openroad -exit -no_init -threads $(PICTURE_THREADS) scripts/$(1)
endef

.PHONY: pictures pictures-doc pictures-bad picture-source

picture-source:
	@mkdir -p $(PICTURE_DIR)
	@python3 scripts/source_state.py --exclude $(PICTURE_DOCS) > $(PICTURE_SOURCE) \
	  || { cat $(PICTURE_SOURCE); rm -f $(PICTURE_SOURCE); echo "FAIL pictures: no commit for the caption"; exit 1; }

pictures: picture-source
	@rm -f $(PICTURE_DIR)/layout.png $(PICTURE_DIR)/clock_tree.png
	@$(call picture_top,layout_picture.tcl,$(PICTURE_LAYOUT_TITLE),$(PICTURE_TOP_DEF),$(PICTURE_DIR)/layout.png) \
	  > $(PICTURE_DIR)/layout.log 2>&1 || { tail -20 $(PICTURE_DIR)/layout.log; echo "FAIL pictures: layout"; exit 1; }
	@$(call picture_top,clock_tree_picture.tcl,$(PICTURE_CLOCK_TITLE),$(PICTURE_TOP_DEF),$(PICTURE_DIR)/clock_tree.png) \
	  > $(PICTURE_DIR)/clock_tree.log 2>&1 || { tail -20 $(PICTURE_DIR)/clock_tree.log; echo "FAIL pictures: clock tree"; exit 1; }
	@for picture in layout clock_tree; do \
	  echo "$(PICTURE_DIR)/$$picture.png from $(PICTURE_TOP_DEF)"; sed -n 's/^caption: /  /p' $(PICTURE_DIR)/$$picture.log; \
	done

pictures-doc: pictures
	cp $(PICTURE_DIR)/layout.png doc/layout.png
	cp $(PICTURE_DIR)/clock_tree.png doc/clock_tree.png

# each picture is seen to fail on a missing DEF, and the clock tree also on a DEF without the core_clk port,
# on one whose partitions' core_clk pins are left unconnected and on one with the ctl_clk port moved onto the
# core_clk net
PICTURE_BAD_DIR = $(PICTURE_DIR)/bad
pictures-bad: picture-source
	@test -f $(PICTURE_TOP_DEF) || { echo "FAIL pictures-bad: no routed top at $(PICTURE_TOP_DEF)"; exit 1; }
	@rm -rf $(PICTURE_BAD_DIR); mkdir -p $(PICTURE_BAD_DIR)
	sed -e 's/^    - core_clk + NET core_clk /    - spare_clk + NET core_clk /' -e 's/( PIN core_clk )/( PIN spare_clk )/' \
	  $(PICTURE_TOP_DEF) > $(PICTURE_BAD_DIR)/no_port.def
	sed 's/ ( g_stream[^ ]* core_clk )//' $(PICTURE_TOP_DEF) > $(PICTURE_BAD_DIR)/no_partition_pin.def
	sed -e 's/^    - ctl_clk + NET ctl_clk /    - ctl_clk + NET core_clk /' -e 's/^    - ctl_clk ( PIN ctl_clk ) /    - ctl_clk /' \
	  -e 's/^    - core_clk ( PIN core_clk ) /    - core_clk ( PIN core_clk ) ( PIN ctl_clk ) /' \
	  $(PICTURE_TOP_DEF) > $(PICTURE_BAD_DIR)/joined_clocks.def
	@sh scripts/expect_failure.sh pictures-bad $(PICTURE_BAD_DIR) \
	  '$(call picture_top,layout_picture.tcl,missing,$(PICTURE_BAD_DIR)/missing.def,$(PICTURE_BAD_DIR)/missing_layout.png)' \
	  '$(call picture_top,clock_tree_picture.tcl,missing,$(PICTURE_BAD_DIR)/missing.def,$(PICTURE_BAD_DIR)/missing_clock_tree.png)' \
	  '$(call picture_top,clock_tree_picture.tcl,no port,$(PICTURE_BAD_DIR)/no_port.def,$(PICTURE_BAD_DIR)/no_port.png)' \
	  '$(call picture_top,clock_tree_picture.tcl,no partition pin,$(PICTURE_BAD_DIR)/no_partition_pin.def,$(PICTURE_BAD_DIR)/no_partition_pin.png)' \
	  '$(call picture_top,clock_tree_picture.tcl,joined clocks,$(PICTURE_BAD_DIR)/joined_clocks.def,$(PICTURE_BAD_DIR)/joined_clocks.png)'
