top := $(BUILD)/mcr_top
top_inputs := flow/platform.tcl flow/open.tcl flow/mcr_top/settings.tcl constraints/mcr_top_func.sdc
top_gds := $(kit_gds) $(port)/final.gds

# Chains stitched by location, each through its partition and a share of the top's flops
$(top)/stitch.done: $(top)/detail.done FORCE
	$(call stage,mcr_top,stitch,$< flow/mcr_top/stitch.tcl $(top_inputs),$(top)/stitch.odb,\
	  $(call openroad,mcr_top,mcr_top/stitch.tcl,$(top)/detail.odb,$(top)/stitch.odb))

# Register tree, partition trunk (routed first) and clk_half tree balanced at the slow corner,
# the clk_half line split between the corners, the clk_half delay line for shift, then hold
# repair with one mode and one corner loaded at a time.
$(top)/cts.done: $(top)/stitch.done FORCE
	$(call stage,mcr_top,cts,$< flow/mcr_top/cts.tcl flow/mcr_top/trunk_delay.tcl flow/mcr_top/balance_half.tcl flow/mcr_top/balance_shift.tcl flow/mcr_top/hold.tcl \
	  flow/clock_arrival.tcl $(top_inputs) constraints/mcr_top_shift.sdc $(port)/final_clocks_slow.txt,$(top)/cts.odb,\
	  $(call openroad,mcr_top,mcr_top/cts.tcl,$(top)/stitch.odb,$(top)/cts_tree.odb) && \
	  $(call openroad,mcr_top,mcr_top/balance_half.tcl,$(top)/cts_tree.odb,$(top)/cts_half.odb) && \
	  $(call openroad,mcr_top,mcr_top/balance_shift.tcl,$(top)/cts_half.odb,$(top)/cts_balanced.odb) && \
	  MODE=func CORNER=fast $(call openroad,mcr_top,mcr_top/hold.tcl,$(top)/cts_balanced.odb,$(top)/cts_func_fast.odb) && \
	  MODE=func CORNER=slow $(call openroad,mcr_top,mcr_top/hold.tcl,$(top)/cts_func_fast.odb,$(top)/cts_func_slow.odb) && \
	  MODE=shift CORNER=fast $(call openroad,mcr_top,mcr_top/hold.tcl,$(top)/cts_func_slow.odb,$(top)/cts_shift_fast.odb) && \
	  MODE=shift CORNER=slow $(call openroad,mcr_top,mcr_top/hold.tcl,$(top)/cts_shift_fast.odb,$(top)/cts.odb))

# global route with the repairs on its parasitics, and the cut across the strip
$(top)/global.done: $(top)/cts.done FORCE
	$(call stage,mcr_top,global,$< flow/mcr_top/global_route.tcl flow/mcr_top/layer_rc.tcl flow/cut.tcl $(top_inputs),$(top)/global.odb,\
	  $(call openroad,mcr_top,mcr_top/global_route.tcl,$(top)/cts.odb,$(top)/global.odb))

# filler, detailed routing and the antenna check
$(top)/route.done: $(top)/global.done FORCE
	$(call stage,mcr_top,route,$< flow/mcr_top/route.tcl $(top_inputs),$(top)/route.odb,\
	  $(call openroad,mcr_top,mcr_top/route.tcl,$(top)/global.odb,$(top)/route.odb))

# ECO on the routed database with its extracted parasitics, one mode and one corner a
# session (flow/mcr_top/eco.tcl says why not two), each routing only what it changed, each
# route in a process of its own, and each session a stage of its own whose mode, corner and
# repairs count as its inputs, so that a build stopped in the chain goes on from the last
# session that ended. In func at SS: the port registers moved to a leaf at the mean arrival,
# slew, setup and hold; then slew and setup again on that extraction, with the long wires
# and slow nets split and the far clock sinks buffered (at SS, so that the hold repair at FF
# sees their clocks routed). Hold at FF in func and in shift, each with its setup guard.
# The guard cannot hold every path: in full14 the first FF session met hold (-70.8 to
# +3.3 ps) with 567 buffers, eight of them on one clk_half path into a group-table SRAM's
# write enable, and setup at SS fell from +11.7 to -68.5 ps. So a session at SS takes the
# hold buffers off the failing setup paths and repairs slew and setup again, and hold at FF
# is repaired once more in both modes, as x1's hand sessions H4 to H6 did (setup -52.9 to
# -10.0 ps, run record: hold guard). clock_leaves is left to sessions that name it.
eco_inputs := flow/mcr_top/eco.tcl flow/mcr_top/eco_common.tcl flow/mcr_top/eco_route.tcl \
	flow/mcr_top/eco_settings.tcl flow/mcr_top/slow_nets.tcl flow/mcr_top/clock_sinks.tcl \
	flow/clock_arrival.tcl $(top_inputs) constraints/mcr_top_shift.sdc
# arguments: stage, mode, corner, repairs, input database, output database
eco_session = $(call stage,mcr_top,$(1),$< $(eco_inputs),$(6),\
	MODE=$(2) CORNER=$(3) REPAIRS="$(4)" SPEF=$(5).spef $(call openroad,mcr_top,mcr_top/eco.tcl,$(5),$(6)),\
	$(2) $(3) $(4))

$(top)/eco1.done: $(top)/route.done FORCE
	$(call eco_session,eco1,func,slow,port_skew design setup hold,$(top)/route.odb,$(top)/eco_func_slow.odb)
$(top)/eco2.done: $(top)/eco1.done FORCE
	$(call eco_session,eco2,func,slow,far_sinks design setup late_nets slow_nets hold,$(top)/eco_func_slow.odb,$(top)/eco_func_slow2.odb)
$(top)/eco3.done: $(top)/eco2.done FORCE
	$(call eco_session,eco3,func,fast,hold,$(top)/eco_func_slow2.odb,$(top)/eco_func_fast.odb)
$(top)/eco4.done: $(top)/eco3.done FORCE
	$(call eco_session,eco4,shift,fast,hold,$(top)/eco_func_fast.odb,$(top)/eco_shift_fast.odb)
$(top)/eco5.done: $(top)/eco4.done FORCE
	$(call eco_session,eco5,func,slow,hold_buffers design setup late_nets slow_nets hold,$(top)/eco_shift_fast.odb,$(top)/eco_func_slow3.odb)
$(top)/eco6.done: $(top)/eco5.done FORCE
	$(call eco_session,eco6,func,fast,hold,$(top)/eco_func_slow3.odb,$(top)/eco_func_fast2.odb)
$(top)/eco.done: $(top)/eco6.done FORCE
	$(call eco_session,eco,shift,fast,hold,$(top)/eco_func_fast2.odb,$(top)/eco.odb)

# The clk_half delay line set on the last session's extraction, each corner measured in a
# session of its own, then the line's input net routed by the ECO's route step
# (flow/mcr_top/half_line.tcl).
half_route = LEVEL=mcr_top BUILD_DIR=$(top) MODE=func CORNER=slow ECO_STEP=$(1) ECO_INPUT=$(2) \
	ECO_DESTROY=$(top)/half_destroy.txt ECO_ROUTED=$(top)/half_routed.odb ECO_REPORTS=$(top)/half.odb \
	OUTPUT=$(top)/half.odb openroad -no_init -no_splash -threads $(THREADS) -exit flow/mcr_top/eco_route.tcl
$(top)/half.done: $(top)/eco.done FORCE
	$(call stage,mcr_top,half,$< flow/mcr_top/half_line.tcl flow/mcr_top/eco_route.tcl flow/mcr_top/eco_common.tcl \
	  flow/clock_arrival.tcl $(top_inputs),$(top)/half.odb,\
	  rm -f $(top)/half.odb.stop && \
	  $(foreach corner,slow fast,HALF_STEP=measure CORNER=$(corner) SPEF=$(top)/eco.odb.spef \
	    $(call openroad,mcr_top,mcr_top/half_line.tcl,$(top)/eco.odb,$(top)/half_line_$(corner).txt) &&) \
	  HALF_STEP=edit CORNER=slow HALF_DESTROY=$(top)/half_destroy.txt \
	    $(call openroad,mcr_top,mcr_top/half_line.tcl,$(top)/eco.odb,$(top)/half_edit.odb) && \
	  $(call half_route,route,$(top)/half_edit.odb) && \
	  if [ -f $(top)/half.odb.stop ]; then echo "half_line: route stopped at $$(cat $(top)/half.odb.stop)"; exit 1; fi && \
	  $(call half_route,finish,$(top)/half_routed.odb))

# Final database, netlist, DEF, abstract and parasitics, and the GDS with the partition's GDS
# merged in. The SRAMs have no layout in the kit and stay empty cells.
$(top)/final.done: $(top)/half.done FORCE
	$(call stage,mcr_top,final,$< flow/final.tcl $(top_inputs) $(port)/final.gds,$(top)/final.gds,\
	  $(call openroad,mcr_top,final.tcl,$(top)/half.odb,$(top)/final.odb) && \
	  python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	    --output $(top)/final.lyt --lef-files $(kit_lefs) \
	    $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x32.lef \
	    $(port)/$(PORT_VIEWS)/mcr_port.lef --reference-dir $(top) && \
	  GDS_ALLOW_EMPTY="fakeram.*" klayout -zz -rd design_name=mcr_top -rd in_def=$(top)/final.def -rd "in_files=$(top_gds)" \
	    -rd seal_file= -rd layer_map= -rd tech_file=$(top)/final.lyt -rd out_file=$(top)/final.tmp.gds \
	    -r $(FLOW_HOME)/util/def2stream.py && \
	  mv $(top)/final.tmp.gds $(top)/final.gds)

.PHONY: stitch-mcr_top cts-mcr_top global-mcr_top route-mcr_top eco-mcr_top final-mcr_top
stitch-mcr_top: $(top)/stitch.done ;
cts-mcr_top: $(top)/cts.done ;
global-mcr_top: $(top)/global.done ;
route-mcr_top: $(top)/route.done ;
eco-mcr_top: $(top)/half.done ;
final-mcr_top: $(top)/final.done ;

# Clock arrivals and clock-net wires of a routed top: the placement estimate that the tree's
# stage balances on (the flow's clock wires, M5's values) against the extraction. An
# analysis of a finished route, never part of a build: make correlate-clock-mcr_top BUILD=...
.PHONY: correlate-clock-mcr_top
correlate-clock-mcr_top:
	@test -f $(top)/route.odb -a -f $(top)/route.odb.spef || { echo "correlate-clock-mcr_top: no routed top in $(top)"; exit 1; }
	LEVEL=mcr_top BUILD_DIR=$(top) INPUT=$(top)/route.odb SPEF=$(top)/route.odb.spef OUTPUT=$(top)/correlate_clock \
	  SDC=constraints/mcr_top_func.sdc openroad -no_init -no_splash -threads $(THREADS) -exit flow/correlate_clock.tcl \
	  > $(top)/logs/correlate_clock.log 2>&1 || { tail -20 $(top)/logs/correlate_clock.log; exit 1; }
	python3 flow/correlate_clock.py $(top)/correlate_clock \
	  $$(awk '$$1 == "set_layer_rc" && $$3 == "M5" {print $$5, $$7}' $(FLOW_HOME)/platforms/asap7/setRC.tcl)

# Wire capacitance per layer for the top's global-route estimates, from a routed top and its
# extraction (flow/correlate_rc.tcl and flow/correlate_rc.py). It writes the committed
# flow/mcr_top/layer_rc.tcl, which the global stage reads, so it is run by hand on a chosen
# route and never as part of a build: make correlate-mcr_top BUILD=build/s6 RC_RUN=s6
RC_RUN ?= $(notdir $(BUILD))
.PHONY: correlate-mcr_top
correlate-mcr_top:
	@test -f $(top)/route.odb -a -f $(top)/route.odb.spef || { echo "correlate-mcr_top: no routed top in $(top)"; exit 1; }
	LEVEL=mcr_top BUILD_DIR=$(top) INPUT=$(top)/route.odb SPEF=$(top)/route.odb.spef OUTPUT=$(top)/correlate_rc.csv \
	  SDC=constraints/mcr_top_func.sdc openroad -no_init -no_splash -threads $(THREADS) -exit flow/correlate_rc.tcl \
	  > $(top)/logs/correlate_rc.log 2>&1 || { tail -20 $(top)/logs/correlate_rc.log; exit 1; }
	python3 flow/correlate_rc.py $(top)/correlate_rc.csv $(FLOW_HOME)/platforms/asap7/setRC.tcl $(RC_RUN) \
	  > flow/mcr_top/layer_rc.tcl.tmp && mv flow/mcr_top/layer_rc.tcl.tmp flow/mcr_top/layer_rc.tcl
