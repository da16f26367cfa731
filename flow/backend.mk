# Back end after placement. The flow_stamp and flow_run macros come from
# flow/flow.mk, which the top Makefile includes first.

BACKEND_CORNERS := slow typ fast
BACKEND_MODES := func shift bist
BACKEND_VIEWS := $(FLOW_BUILD)/views

.PHONY: cts clock-report grt route eco finish gds views density

cts: $(FLOW_BUILD)/5_cts.odb
clock-report: $(FLOW_BUILD)/reports/clock.done
grt: $(FLOW_BUILD)/6_1_grt.odb
route: $(FLOW_BUILD)/6_2_route.odb
eco: $(FLOW_BUILD)/6_3_eco.odb
finish: $(FLOW_BUILD)/6_final.odb
gds: $(FLOW_BUILD)/6_final.gds
density: $(FLOW_BUILD)/reports/density.done
views: $(BACKEND_VIEWS)/fsc_chip.gds $(BACKEND_VIEWS)/fsc_chip.lef \
  $(BACKEND_CORNERS:%=$(BACKEND_VIEWS)/fsc_chip_%.lib) \
  $(BACKEND_VIEWS)/fsc_chip.v $(BACKEND_VIEWS)/fsc_chip_power.v \
  $(BACKEND_CORNERS:%=$(BACKEND_VIEWS)/fsc_chip_%.spef) \
  $(BACKEND_MODES:%=$(BACKEND_VIEWS)/fsc_chip_%.sdc)

# CLOCK TREE
$(eval $(call flow_stamp,cts_tree,$(FLOW_BUILD)/4_2_place.odb flow/setup.tcl flow/cts.tcl flow/clock_balance.tcl constraints/func.sdc))
$(FLOW_BUILD)/5_1_cts.odb: $(FLOW_STAMPS)/cts_tree
	$(call flow_run,CTS_STEP=tree $(FLOW_OPENROAD) flow/cts.tcl,5_1_cts)

$(eval $(call flow_stamp,cts_shift,$(FLOW_BUILD)/5_1_cts.odb flow/setup.tcl flow/cts.tcl constraints/shift.sdc))
$(FLOW_BUILD)/5_cts.odb: $(FLOW_STAMPS)/cts_shift
	$(call flow_run,CTS_STEP=shift $(FLOW_OPENROAD) flow/cts.tcl,5_cts)

# Insertion delay and skew at the slow corner, in each mode.
$(eval $(call flow_stamp,clock_report,$(FLOW_BUILD)/5_cts.odb scripts/clock_report.tcl flow/clock_balance.tcl $(BACKEND_MODES:%=constraints/%.sdc)))
$(FLOW_BUILD)/reports/clock.done: $(FLOW_STAMPS)/clock_report
	@mkdir -p $(FLOW_LOGS)
	set -o pipefail; for mode in $(BACKEND_MODES); do \
	  CLOCK_MODE=$$mode CLOCK_ODB=$(FLOW_BUILD)/5_cts.odb $(FLOW_OPENROAD) scripts/clock_report.tcl 2>&1 \
	    | tee $(FLOW_LOGS)/clock_$$mode.log || exit 1; \
	done
	touch $@

# ROUTING
$(eval $(call flow_stamp,grt,$(FLOW_BUILD)/5_cts.odb flow/setup.tcl flow/route.tcl constraints/func.sdc))
$(FLOW_BUILD)/6_1_grt.odb: $(FLOW_STAMPS)/grt
	$(call flow_run,ROUTE_STEP=global $(FLOW_OPENROAD) flow/route.tcl,6_1_grt)

$(eval $(call flow_stamp,route,$(FLOW_BUILD)/6_1_grt.odb flow/setup.tcl flow/route.tcl))
$(FLOW_BUILD)/6_2_route.odb: $(FLOW_STAMPS)/route
	$(call flow_run,ROUTE_STEP=detail $(FLOW_OPENROAD) flow/route.tcl,6_2_route)

$(eval $(call flow_stamp,eco,$(FLOW_BUILD)/6_2_route.odb flow/setup.tcl flow/eco.tcl flow/eco_shift.tcl flow/clock_balance.tcl constraints/func.sdc constraints/shift.sdc))
$(FLOW_BUILD)/6_3_eco.odb: $(FLOW_STAMPS)/eco
	$(call flow_run,$(FLOW_OPENROAD) flow/eco.tcl,6_3_eco)

# FINAL DATABASE, NETLIST AND PARASITICS
$(eval $(call flow_stamp,finish,$(FLOW_BUILD)/6_3_eco.odb flow/setup.tcl flow/finish.tcl constraints/func.sdc))
$(FLOW_BUILD)/6_final.odb: $(FLOW_STAMPS)/finish
	$(call flow_run,FINISH_STEP=database $(FLOW_OPENROAD) flow/finish.tcl,6_final)

$(FLOW_BUILD)/6_final.def $(FLOW_BUILD)/6_final.v: $(FLOW_BUILD)/6_final.odb
	@test -f $@

# GDS WITH SEAL RING AND FILL
$(eval $(call flow_stamp,gds,$(FLOW_BUILD)/6_final.def flow/setup.tcl flow/finish.tcl flow/fill.py))
$(FLOW_BUILD)/6_final.gds: $(FLOW_STAMPS)/gds
	$(call flow_run,FINISH_STEP=gds $(FLOW_OPENROAD) flow/finish.tcl,6_final_gds)

# The kit's density rules on the filled GDS. A marker or a failed run fails.
# KLayout takes a relative report path from the folder of the GDS, so the
# report path is made absolute.
DENSITY_DECK := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/density.drc
$(FLOW_BUILD)/reports/density.done: $(FLOW_BUILD)/6_final.gds
	@mkdir -p $(FLOW_LOGS) $(@D)
	set -o pipefail; klayout -b -r $(DENSITY_DECK) -rd input=$< -rd topcell=fsc_chip \
	  -rd report=$(abspath $(FLOW_BUILD))/reports/density.lyrdb -rd log=$(FLOW_LOGS)/density_deck.log -rd threads=4 \
	  2>&1 | tee $(FLOW_LOGS)/density.log
	@if grep -q "<item>" $(FLOW_BUILD)/reports/density.lyrdb; then \
	  echo "density markers in $(FLOW_BUILD)/reports/density.lyrdb"; exit 1; fi
	touch $@

# HAND-OFF VIEWS
.PHONY: pad-order run-excerpts

$(BACKEND_VIEWS)/fsc_chip.gds: $(FLOW_BUILD)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(BACKEND_VIEWS)/fsc_chip.v: $(FLOW_BUILD)/6_final.odb
	$(call flow_run,FINISH_STEP=netlist $(FLOW_OPENROAD) flow/finish.tcl,view_netlist)

$(BACKEND_VIEWS)/fsc_chip_power.v: $(BACKEND_VIEWS)/fsc_chip.v
	@test -f $@

# The database step extracts once and scales the capacitance for each corner.
$(BACKEND_VIEWS)/fsc_chip_%.spef: $(FLOW_BUILD)/6_final.odb
	@mkdir -p $(@D)
	cp $(FLOW_BUILD)/6_final.$*.spef $@

$(BACKEND_VIEWS)/fsc_chip.lef: $(FLOW_BUILD)/6_final.odb
	$(call flow_run,FINISH_STEP=lef $(FLOW_OPENROAD) flow/finish.tcl,view_lef)

$(BACKEND_VIEWS)/fsc_chip_%.lib: $(FLOW_BUILD)/6_final.odb
	$(call flow_run,FINISH_STEP=liberty VIEW_CORNER=$* $(FLOW_OPENROAD) flow/finish.tcl,view_lib_$*)

$(BACKEND_VIEWS)/fsc_chip_%.sdc: $(FLOW_BUILD)/6_final.odb constraints/%.sdc
	$(call flow_run,FINISH_STEP=sdc VIEW_MODE=$* $(FLOW_OPENROAD) flow/finish.tcl,view_sdc_$*)

# The pad order document is written from the final database and kept in the
# repository. The floorplan check compares it with the placed pads.
pad-order: $(FLOW_BUILD)/6_final.odb
	PAD_ORDER_ODB=$< $(FLOW_OPENROAD) scripts/pad_order

# Excerpts of the scan shift and BIST runs on the final netlist, for runs/.
# They are taken after make signoff, from its own checks and gatesim logs.
run-excerpts:
	scripts/run_excerpts
