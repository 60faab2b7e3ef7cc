# a layout that takes spare cells is laid out again when their script changes
ifneq ($(filter SPARES=1,$(PNR_TILE_SETTINGS)),)
$(TILE_PNR)/1_floorplan.odb $(TILE_PNR)/3_2_stitch.odb: flow/spares.tcl
endif
ifneq ($(filter SPARES=1,$(PNR_TOP_SETTINGS)),)
$(TOP_PNR)/1_floorplan.odb $(TOP_PNR)/3_2_stitch.odb: flow/spares.tcl
endif

# spare cells of the derivative's routed layouts
SPARES_TILE_DEF ?= $(D8_TILE_PNR)/6_final.def
SPARES_TOP_DEF ?= $(D8_TOP_PNR)/6_final.def
SPARES_TILE_LEF ?= $(D8_TILE_PNR)/$(D8_TILE).lef
SPARES_TILE_NETLIST ?= $(D8_TILE_NETLIST)
SPARES_TOP_NETLIST ?= $(D8_TOP_NETLIST)
SPARES_OUT ?= $(D8_DIR)/spares
SPARES_CHECK = python3 scripts/check_spares.py --lef $(CHECKS_LEFS)
SPARES_CHECK_TILE = $(SPARES_CHECK) --level tile --netlist $(SPARES_TILE_NETLIST) --def

.PHONY: spares spares-tile spares-top spares-fail

spares: spares-tile spares-top

spares-tile:
	$(call checks_need,$(SPARES_TILE_DEF) $(SPARES_TILE_NETLIST))
	$(SPARES_CHECK_TILE) $(SPARES_TILE_DEF)

spares-top:
	$(call checks_need,$(SPARES_TOP_DEF) $(SPARES_TILE_LEF) $(SPARES_TOP_NETLIST))
	$(SPARES_CHECK) $(SPARES_TILE_LEF) --level top --netlist $(SPARES_TOP_NETLIST) --def $(SPARES_TOP_DEF)

# a copy of a DEF without the components that match and their pins on nets,
# its count lowered to suit
spares_drop = count=$$(grep -cE '^ *- ($(2)) ' $(1)); test $$count -gt 0 && \
	awk -v count=$$count -v name='$(2)' '$$1 == "COMPONENTS" && $$3 == ";" { $$2 -= count } \
	$$1 == "-" && $$2 ~ "^(" name ")$$" { next } { gsub("[(] (" name ") [^ )]+ [)] ?", ""); print }' $(1) > $(3)

# a copy of a DEF with one pin of the first spare flop taken off its net
spares_cut = flop=$$(grep -m1 -oE '^ *- spare_[a-z]+_[0-9]+_dff_[0-9]+ ' $(1) | awk '{ print $$2 }'); \
	test -n "$$flop" && sed -E "s/\( $$flop $(2) \) ?//" $(1) > $(3) && ! cmp -s $(1) $(3)

# a copy of a DEF with the scan input of the first spare flop moved onto the
# output net of a logic gate
spares_move = flop=$$(grep -m1 -oE '^ *- spare_[a-z]+_[0-9]+_dff_[0-9]+ ' $(1) | awk '{ print $$2 }'); \
	test -n "$$flop" && awk -v flop=$$flop '$$1 == "COMPONENTS" { section = "components" } $$1 == "NETS" { section = "nets" } \
	$$1 == "END" { section = "" } \
	section == "components" && $$1 == "-" && $$2 !~ /^spare_/ && $$3 ~ /^(NAND|NOR|AOI|OAI|AND|OR|XOR|XNOR)[0-9]/ { gate[$$2] = 1 } \
	{ gsub("[(] " flop " SI [)] ?", "") } \
	section == "nets" && !moved { for (field = 1; field + 2 <= NF; field++) \
	if ($$field == "(" && ($$(field + 1) in gate) && $$(field + 2) == "Y") { $$field = "( " flop " SI ) ("; moved = 1; break } } \
	{ print } END { exit !moved }' $(1) > $(3)

# the check must fail on the tile with too few spares, with the spares of one
# kind or of one region removed, with a street's clusters but one removed,
# with the ties of some clusters removed, without the ring clock's spare flops,
# and with a spare flop off its clock, its chain or the enable tree or its scan
# input on logic
spares-fail:
	$(call checks_need,$(SPARES_TILE_DEF) $(SPARES_TILE_NETLIST))
	mkdir -p $(SPARES_OUT)
	$(call spares_drop,$(SPARES_TILE_DEF),spare_[a-z]+_[0-9]+_(nand2|nor2)_1,$(SPARES_OUT)/few.def)
	$(call checks_must_fail,$(SPARES_CHECK_TILE) $(SPARES_OUT)/few.def,$(SPARES_OUT)/few.log,spares,FAIL fraction,the tile without its second NAND2 and NOR2 spares)
	$(call spares_drop,$(SPARES_TILE_DEF),spare_[a-z]+_[0-9]+_ao22_[0-9]+,$(SPARES_OUT)/no_ao22.def)
	$(call checks_must_fail,$(SPARES_CHECK_TILE) $(SPARES_OUT)/no_ao22.def,$(SPARES_OUT)/no_ao22.log,spares,FAIL kinds,the tile without its AO22 spares)
	$(call spares_drop,$(SPARES_TILE_DEF),spare_(band|ring)_[0-9]+_[a-z0-9]+_[0-9]+,$(SPARES_OUT)/no_band.def)
	$(call checks_must_fail,$(SPARES_CHECK_TILE) $(SPARES_OUT)/no_band.def,$(SPARES_OUT)/no_band.log,spares,FAIL regions,the tile without the spares of its band and the ring cluster in it)
	$(call spares_drop,$(SPARES_TILE_DEF),spare_west_[1-9][0-9]*_[a-z0-9]+_[0-9]+,$(SPARES_OUT)/far.def)
	$(call checks_must_fail,$(SPARES_CHECK_TILE) $(SPARES_OUT)/far.def,$(SPARES_OUT)/far.log,spares,FAIL reach,the tile with one cluster left in its west street)
	$(call spares_drop,$(SPARES_TILE_DEF),spare_[a-z]+_0_tie,$(SPARES_OUT)/no_tie.def)
	$(call checks_must_fail,$(SPARES_CHECK_TILE) $(SPARES_OUT)/no_tie.def,$(SPARES_OUT)/no_tie.log,spares,FAIL ties,the tile with the ties of its first clusters removed)
	$(call spares_drop,$(SPARES_TILE_DEF),spare_ring_[0-9]+_dff_[0-9]+,$(SPARES_OUT)/no_ring.def)
	$(call checks_must_fail,$(SPARES_CHECK_TILE) $(SPARES_OUT)/no_ring.def,$(SPARES_OUT)/no_ring.log,spares,none on ring_clk,the tile without its ring clock spare flops)
	$(call spares_cut,$(SPARES_TILE_DEF),CLK,$(SPARES_OUT)/no_clock.def)
	$(call checks_must_fail,$(SPARES_CHECK_TILE) $(SPARES_OUT)/no_clock.def,$(SPARES_OUT)/no_clock.log,spares,FAIL clock,the tile with a spare flop off the clock)
	$(call spares_cut,$(SPARES_TILE_DEF),SI,$(SPARES_OUT)/no_scan.def)
	$(call checks_must_fail,$(SPARES_CHECK_TILE) $(SPARES_OUT)/no_scan.def,$(SPARES_OUT)/no_scan.log,spares,FAIL scan,the tile with a spare flop off its chain)
	$(call spares_cut,$(SPARES_TILE_DEF),SE,$(SPARES_OUT)/no_enable.def)
	$(call checks_must_fail,$(SPARES_CHECK_TILE) $(SPARES_OUT)/no_enable.def,$(SPARES_OUT)/no_enable.log,spares,FAIL enable,the tile with a spare flop off the scan enable tree)
	$(call spares_move,$(SPARES_TILE_DEF),,$(SPARES_OUT)/si_logic.def)
	$(call checks_must_fail,$(SPARES_CHECK_TILE) $(SPARES_OUT)/si_logic.def,$(SPARES_OUT)/si_logic.log,spares,FAIL scan,the tile with a spare flop's scan input on a logic net)
