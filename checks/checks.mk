OWN_BUILD ?= $(BUILD)/own
OWN_THREADS ?= 4

# inputs: the final databases, and the netlists and parasitics that signoff extracts
OWN_STAGE ?= final
OWN_TOP_DB ?= $(BUILD)/mcr_top/$(OWN_STAGE).odb
OWN_PORT_DB ?= $(BUILD)/mcr_port/$(OWN_STAGE).odb
OWN_PORT_START_DB ?= $(BUILD)/mcr_port/scan.odb
OWN_TOP_PLACED_DB ?= $(BUILD)/mcr_top/detail.odb
OWN_TOP_NETLIST ?= $(BUILD)/signoff/mcr_top/layout/final.v
OWN_PORT_NETLIST ?= $(BUILD)/signoff/mcr_port/layout/final.v
OWN_TOP_SPEF ?= $(BUILD)/signoff/mcr_top/parasitics/{CORNER}.spef
OWN_PORT_SPEF ?= $(BUILD)/signoff/mcr_port/parasitics/{CORNER}.spef

# With OWN_ESTIMATE=1, flat timing writes the netlists from the databases and estimates
# their parasitics from placement. It says so, and such a run signs nothing off.
ifeq ($(OWN_ESTIMATE),1)
own_flat_inputs = --estimate --top-db $(OWN_TOP_DB) --port-db $(OWN_PORT_DB)
else
own_flat_inputs = --top-netlist $(OWN_TOP_NETLIST) --port-netlist $(OWN_PORT_NETLIST) \
  --top-spef $(OWN_TOP_SPEF) --port-spef $(OWN_PORT_SPEF)
endif

# databases of the bad cases, which need only a placed design
OWN_CASE_STAGE ?= detail
OWN_CASE_TOP_DB ?= $(BUILD)/mcr_top/$(OWN_CASE_STAGE).odb
OWN_CASE_PORT_DB ?= $(BUILD)/mcr_port/$(OWN_CASE_STAGE).odb

own_four_state = tclsh checks/four_state.tcl --out $(OWN_BUILD)/four_state
own_four_state_netlist = tclsh checks/four_state.tcl --netlist $(OWN_TOP_NETLIST) $(OWN_PORT_NETLIST) \
  --out $(OWN_BUILD)/four_state_netlist
own_layout_targets = TOP_DB=$(OWN_TOP_DB) PORT_DB=$(OWN_PORT_DB) PORT_START_DB=$(OWN_PORT_START_DB) \
  TOP_PLACED_DB=$(OWN_TOP_PLACED_DB) \
  openroad -no_init -no_splash -threads 1 -exit checks/layout_targets.tcl
# the top's logic against the specification's planned 31,000 cells, within 10%
OWN_TOP_REPORT ?= $(BUILD)/signoff/mcr_top/report.json
own_size = tclsh checks/size.tcl $(OWN_TOP_REPORT) 31000 0.10
# the MAC ports' buffers inside the partitions, which sign-off reads as a black box at the top
own_port_buffers = TOP_NETLIST=$(OWN_TOP_NETLIST) PORT_NETLIST=$(OWN_PORT_NETLIST) \
  sta -no_init -threads 1 -exit checks/port_buffers.tcl
own_flat_timing = tclsh checks/flat_timing.tcl $(own_flat_inputs) --threads $(OWN_THREADS) \
  --out $(OWN_BUILD)/flat_timing

# arguments: name, command; true when the command passed
own_run = $(2) > $(OWN_BUILD)/$(1).log 2>&1; status=$$?; cat $(OWN_BUILD)/$(1).log; \
  if [ $$status -ne 0 ] && ! grep -q "^FAIL" $(OWN_BUILD)/$(1).log; then \
    echo "FAIL: $(1) stopped, see $(OWN_BUILD)/$(1).log"; fi; \
  [ $$status -eq 0 ]

.PHONY: signoff-own own-four-state own-four-state-netlist own-layout-targets own-size own-port-buffers \
  own-flat-timing checks-broken

signoff-own:
	@mkdir -p $(OWN_BUILD)
	@failed=""; \
	$(call own_run,four_state,$(own_four_state)) || failed="$$failed four_state"; \
	$(call own_run,four_state_netlist,$(own_four_state_netlist)) || failed="$$failed four_state_netlist"; \
	$(call own_run,layout_targets,$(own_layout_targets)) || failed="$$failed layout_targets"; \
	$(call own_run,size,$(own_size)) || failed="$$failed size"; \
	$(call own_run,port_buffers,$(own_port_buffers)) || failed="$$failed port_buffers"; \
	$(call own_run,flat_timing,$(own_flat_timing)) || failed="$$failed flat_timing"; \
	if [ -n "$$failed" ]; then echo "signoff-own: FAIL in$$failed"; exit 1; fi; \
	echo "signoff-own: PASS"

own-four-state own-four-state-netlist own-layout-targets own-size own-port-buffers own-flat-timing: own-%:
	@mkdir -p $(OWN_BUILD)
	@$(call own_run,$(subst -,_,$*),$(own_$(subst -,_,$*)))

# Each check on its bad case from tests/cases: it must fail, and with the case's own miss.
# arguments: name, log, command, line that the log must hold
define own_broken
	@echo "$(1): $(strip $(4))"
	@$(3) > $(2) 2>&1; \
	  if [ $$? -eq 0 ]; then echo "$(1) passed its bad case, see $(2)"; exit 1; fi; \
	  if ! grep -q "$(strip $(4))" $(2); then \
	    echo "$(1) failed its bad case without the expected line, see $(2)"; exit 1; fi; \
	  grep "$(strip $(4))" $(2); echo "$(1) fails on its bad case as it should"
endef

checks-broken:
	@mkdir -p $(OWN_BUILD)/broken
	$(call own_broken,size,$(OWN_BUILD)/broken/size.log,\
	  tclsh checks/size.tcl tests/cases/size_report_large.json 31000 0.10,\
	  ^FAIL: size: 40211 logic cells)
	$(call own_broken,port_buffers,$(OWN_BUILD)/broken/port_buffers.log,\
	  CASE=tests/cases/port_buffers_inverter.tcl $(own_port_buffers),\
	  ^miss: p3_rx_data.7. meets u_port3/[^ ]* (INVx2_ASAP7_75t_R))
	$(call own_broken,four_state,$(OWN_BUILD)/broken/four_state.log,\
	  tclsh checks/four_state.tcl --case tests/cases/four_state_reset_stuck.sv --out $(OWN_BUILD)/broken/four_state,\
	  ^FAIL: irq unknown from cycle)
	$(call own_broken,layout_targets,$(OWN_BUILD)/broken/layout_targets.log,\
	  CASE=tests/cases/layout_targets_wide_channel.tcl TOP_DB=$(OWN_CASE_TOP_DB) PORT_DB=$(OWN_CASE_PORT_DB) \
	  PORT_START_DB=$(OWN_PORT_START_DB) TOP_PLACED_DB=$(OWN_CASE_TOP_DB) openroad -no_init -no_splash -threads 1 -exit checks/layout_targets.tcl,\
	  ^FAIL: channel [0-9.]* um between u_port6 and u_port7)
	@grep -q "^FAIL: mcr_port has [0-9.]*% SLVT cells" $(OWN_BUILD)/broken/layout_targets.log \
	  || { echo "layout_targets passed the partition's SLVT share of its bad case"; exit 1; }
	$(call own_broken,flat_timing,$(OWN_BUILD)/broken/flat_timing.log,\
	  tclsh checks/flat_timing.tcl --estimate --top-db $(OWN_CASE_TOP_DB) --port-db $(OWN_CASE_PORT_DB) --modes func \
	  --corners slow --case tests/cases/flat_timing_late_mac_tree.tcl --threads $(OWN_THREADS) \
	  --out $(OWN_BUILD)/broken/flat_timing,\
	  ^FAIL: func slow: crossing skew [0-9.]* ps between clk_core and port3_clk_mac in u_port3)
	@awk '$$1 == "u_port2" {other = $$3} $$1 == "u_port3" {late = $$3} \
	  END {printf "flat_timing: crossing skew %.1f ps in u_port3 against %.1f ps in u_port2\n", late, other; \
	  exit (late - other > 50) ? 0 : 1}' $(OWN_BUILD)/broken/flat_timing/crossing_skew.txt \
	  || { echo "flat_timing did not show the late u_port3 tree of its bad case"; exit 1; }

# Crossing skew between clk_core and each divided clock, one row for each partition's clk_mac
# and one for the top's clk_half, from the flat routed top with one sta session a corner.
CROSSING_LIMIT ?= 50
crossing_out := $(OWN_BUILD)/crossing_skew

# arguments: SS or FF, output folder, case scripts
crossing_session = TOP_NETLIST=$(OWN_TOP_NETLIST) PORT_NETLIST=$(OWN_PORT_NETLIST) \
  TOP_SPEF=$(subst {CORNER},$(1),$(OWN_TOP_SPEF)) PORT_SPEF=$(subst {CORNER},$(1),$(OWN_PORT_SPEF)) \
  CORNER=$(if $(filter SS,$(1)),slow,fast) RESULT=$(2)/$(1).csv CASE="$(3)" \
  timeout 3600 sta -no_init -threads 2 -exit checks/crossing_skew.tcl > $(2)/$(1).log 2>&1

.PHONY: crossing-skew crossing-skew-broken mac-pins mac-pins-check mac-pins-broken

crossing-skew:
	@rm -rf $(crossing_out)
	@mkdir -p $(crossing_out)
	@failed=0; start=$$(date +%s); \
	( $(call crossing_session,SS,$(crossing_out),) ) & slow=$$!; \
	( $(call crossing_session,FF,$(crossing_out),) ) & fast=$$!; \
	wait $$slow || { echo "FAIL: crossing_skew SS session stopped, see $(crossing_out)/SS.log"; failed=1; }; \
	wait $$fast || { echo "FAIL: crossing_skew FF session stopped, see $(crossing_out)/FF.log"; failed=1; }; \
	grep -h "^FAIL\|^note" $(crossing_out)/SS.log $(crossing_out)/FF.log; \
	tclsh checks/crossing_skew_report.tcl --out $(crossing_out) --limit $(CROSSING_LIMIT) || failed=1; \
	echo "crossing_skew: $$(( $$(date +%s) - start )) s, report in $(crossing_out)"; \
	exit $$failed

# No crossing may end at an SRAM, checked on the synthesized netlists, and the same check on
# the group-table SRAM 0 clocked by clk_half, which it must fail.
crossing_synthesis = TOP_NETLIST=$(BUILD)/mcr_top/synth.v PORT_NETLIST=$(BUILD)/mcr_port/synth.v SYNTHESIS=1 \
  CORNER=slow RESULT=$(1)/synthesis.csv CASE="$(2)" \
  timeout 1200 sta -no_init -threads 2 -exit checks/crossing_skew.tcl > $(1)/synthesis.log 2>&1

.PHONY: crossing-memory
crossing-memory: $(BUILD)/mcr_top/synth.done $(BUILD)/mcr_port/synth.done
	@mkdir -p $(OWN_BUILD)/crossing_memory $(OWN_BUILD)/broken/crossing_memory_synthesis
	@$(call crossing_synthesis,$(OWN_BUILD)/crossing_memory,); status=$$?; \
	  grep "^FAIL" $(OWN_BUILD)/crossing_memory/synthesis.log; \
	  if [ $$status -ne 0 ]; then echo "FAIL: crossing_memory, see $(OWN_BUILD)/crossing_memory/synthesis.log"; exit 1; fi; \
	  echo "crossing_memory: no crossing between clk_core and a divided clock ends at an SRAM"
	$(call own_broken,crossing_memory,$(OWN_BUILD)/broken/crossing_memory_synthesis.log,\
	  ( $(call crossing_synthesis,$(OWN_BUILD)/broken/crossing_memory_synthesis,tests/cases/crossing_memory_capture.tcl); \
	  status=$$?; cat $(OWN_BUILD)/broken/crossing_memory_synthesis/synthesis.log; exit $$status ),\
	  ^FAIL: mcr_top slow: a path from clk_core to clk_half ends at SRAM pin)

# the u_port3 clk_mac tree made slower and the clk_half crossings hidden by a false path, at SS:
# the report must fail on those two rows alone; and a group-table SRAM clocked by clk_half, which
# the session must fail
crossing-skew-broken:
	@mkdir -p $(OWN_BUILD)/broken/crossing_skew
	$(call own_broken,crossing_skew,$(OWN_BUILD)/broken/crossing_skew.log,\
	  $(call crossing_session,SS,$(OWN_BUILD)/broken/crossing_skew,\
	    tests/cases/crossing_late_mac_clock.tcl tests/cases/crossing_false_path_half.tcl); \
	  tclsh checks/crossing_skew_report.tcl --out $(OWN_BUILD)/broken/crossing_skew --corners SS,\
	  ^FAIL: u_port3 SS: skew [0-9.]* ps between clk_core and u_port3_clk_mac)
	@grep -q "^FAIL: mcr_top SS: not measured" $(OWN_BUILD)/broken/crossing_skew.log \
	  || { echo "crossing_skew measured the clk_half row of its bad case"; exit 1; }
	@if grep "^FAIL: u_port[0-24-7] " $(OWN_BUILD)/broken/crossing_skew.log; then \
	  echo "crossing_skew failed a partition that its bad case leaves alone"; exit 1; fi
	@mkdir -p $(OWN_BUILD)/broken/crossing_memory
	$(call own_broken,crossing_skew_memory,$(OWN_BUILD)/broken/crossing_memory.log,\
	  ( $(call crossing_session,SS,$(OWN_BUILD)/broken/crossing_memory,tests/cases/crossing_memory_capture.tcl); \
	  status=$$?; cat $(OWN_BUILD)/broken/crossing_memory/SS.log; exit $$status ),\
	  ^FAIL: mcr_top slow: a path from clk_core to clk_half ends at SRAM pin)

# South pin order of the top for the MAC row: mac-pins writes doc/mac_pins.rst from the routed
# top, and mac-pins-check fails when the routed top no longer matches it.
MAC_PINS_DB ?= $(BUILD)/mcr_top/final.odb
mac_pin_table = INPUT=$(MAC_PINS_DB) OUTPUT=$(1) openroad -no_init -no_splash -threads 1 -exit flow/mac_pin_table.tcl \
  > $(OWN_BUILD)/mac_pins.log 2>&1 || { tail -5 $(OWN_BUILD)/mac_pins.log; echo "FAIL: mac_pins: no table"; exit 1; }

# arguments: committed table, table of the routed top
mac_pins_compare = if ! diff $(1) $(2) > $(2).diff; then head -20 $(2).diff; \
  echo "FAIL: mac_pins: the south pins of the routed top differ from $(1) in $$(grep -c '^>' $(2).diff) lines, see $(2).diff"; \
  exit 1; fi; echo "mac_pins: $(1) matches the routed top"

mac-pins:
	@mkdir -p $(OWN_BUILD)
	@$(call mac_pin_table,doc/mac_pins.rst)
	@tail -1 $(OWN_BUILD)/mac_pins.log

mac-pins-check:
	@mkdir -p $(OWN_BUILD)
	@$(call mac_pin_table,$(OWN_BUILD)/mac_pins.rst)
	@$(call mac_pins_compare,doc/mac_pins.rst,$(OWN_BUILD)/mac_pins.rst)

# the table with one pin moved a track east: the compare must fail on that pin
mac-pins-broken:
	@mkdir -p $(OWN_BUILD)/broken
	@$(call mac_pin_table,$(OWN_BUILD)/broken/mac_pins.rst)
	@tclsh tests/cases/mac_pins_moved_pin.tcl doc/mac_pins.rst $(OWN_BUILD)/broken/mac_pins_moved.rst
	$(call own_broken,mac_pins,$(OWN_BUILD)/broken/mac_pins.log,\
	  ( $(call mac_pins_compare,$(OWN_BUILD)/broken/mac_pins_moved.rst,$(OWN_BUILD)/broken/mac_pins.rst) ),\
	  ^< 3 *rx_data *17 )

# The RTL against the synthesized netlists, cycle for cycle at the AXI and MAC ports, with own models
# of the netlists' sequential cells and macros that take their inputs from before each edge. The same
# run on mcr_regs with its answer to the AXI block changing on clk_half edges must fail.
cycle_agreement = tclsh checks/cycle_agreement.tcl --netlist $(BUILD)/mcr_top/synth.v $(BUILD)/mcr_port/synth.v

.PHONY: cycle-agreement
cycle-agreement: $(BUILD)/mcr_top/synth.done $(BUILD)/mcr_port/synth.done
	@mkdir -p $(OWN_BUILD)/broken
	@start=$$(date +%s); \
	  $(call own_run,cycle_agreement,$(cycle_agreement) --out $(OWN_BUILD)/cycle_agreement); status=$$?; \
	  echo "cycle_agreement: $$(( $$(date +%s) - start )) s"; exit $$status
	$(call own_broken,cycle_agreement,$(OWN_BUILD)/broken/cycle_agreement.log,\
	  $(cycle_agreement) --case tests/cases/cycle_agreement_answer_on_half_edge.sed rtl/mcr_regs.sv \
	  --netlist-run $(OWN_BUILD)/cycle_agreement --out $(OWN_BUILD)/broken/cycle_agreement,\
	  ^FAIL: axi_bvalid differs in)
