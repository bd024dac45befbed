BUILD ?= build
RTL_DIR ?= rtl
# threads of each OpenROAD session: one top route (about 24 GB) fits in memory at a time, so
# it takes most of the 15 cores; results repeat at a fixed count
THREADS := 12
export TMPDIR := /tmp

.PHONY: all ci ci-flow check-floorplan check-floorplan-top FORCE
.SECONDARY:
all: place-mcr_top

# Every stage writes one checkpoint from the one before, and records in NAME.done the hash of
# its scripts, settings, constraints and the previous stage's record. A stage runs only when
# that hash changes or its checkpoint is missing, so make restarts from the first stage whose
# inputs changed, whatever the file dates say.
# arguments: level, stage, input files, output, command, and text that counts as an input too
define stage
	@mkdir -p $(BUILD)/$(1)/logs $(dir $(4))
	@hash=$$( $(if $(6),(sha1sum $(3); echo '$(6)'),sha1sum $(3)) | sha1sum | cut -c1-40); \
	if [ -f $(4) ] && [ "$$(cat $(BUILD)/$(1)/$(2).done 2>/dev/null)" = "$$hash" ]; then exit 0; fi; \
	rm -f $(BUILD)/$(1)/$(2).done; \
	echo "$(1) $(2)"; \
	start=$$(date +%s); \
	( $(5) ) > $(BUILD)/$(1)/logs/$(2).log 2>&1 \
	|| { grep -v "ODB-0227\|ODB-0394" $(BUILD)/$(1)/logs/$(2).log | tail -20; exit 1; }; \
	echo "$(1) $(2): $$(( $$(date +%s) - start )) s" | tee -a $(BUILD)/$(1)/logs/times.txt; \
	echo $$hash > $(BUILD)/$(1)/$(2).done
endef

# arguments: level, script, input, output
openroad = LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) INPUT=$(3) OUTPUT=$(4).tmp SDC=constraints/$(1)_func.sdc \
	openroad -no_init -no_splash -threads $(THREADS) -exit flow/$(2) && mv $(4).tmp $(4)

common_inputs = flow/platform.tcl flow/open.tcl flow/$*/settings.tcl constraints/$*_func.sdc
rtl_files = $(shell tclsh flow/rtl_files.tcl $(RTL_DIR) $(1))

# synthesis
$(BUILD)/%/synth.done: FORCE
	$(call stage,$*,synth,flow/synth.tcl flow/platform.tcl flow/$*/settings.tcl flow/rtl_files.tcl \
	  $(call rtl_files,$*),$(BUILD)/$*/synth.v,LEVEL=$* BUILD_DIR=$(BUILD)/$* OUTPUT=$(BUILD)/$*/synth.v \
	  RTL_FILES="$(call rtl_files,$*)" yosys -c flow/synth.tcl)

# Both levels' synthesis unzip the kit's Liberty into one folder, $(BUILD)/kit, and in one CI
# run the top's read a file that the partition's was writing ("Syntax error in liberty file
# on line 1"), so the top's synthesis waits for the partition's.
$(BUILD)/mcr_top/synth.done: | $(BUILD)/mcr_port/synth.done

# Floorplan, with pins and tap cells. The top places the partition by its routed views, or by
# its placed ones with PORT_VIEWS=views.
PORT_VIEWS ?= final
PORT_DONE ?= $(BUILD)/mcr_port/$(PORT_VIEWS).done
$(BUILD)/mcr_top/floorplan.done: $(PORT_DONE)
views_mcr_top := $(BUILD)/mcr_port/$(PORT_VIEWS).done
export BLOCK_VIEWS := $(PORT_VIEWS)

$(BUILD)/%/floorplan.done: $(BUILD)/%/synth.done FORCE
	$(call stage,$*,floorplan,$< flow/$*/floorplan.tcl $(common_inputs) $(views_$*),$(BUILD)/$*/floorplan.odb,\
	  $(call openroad,$*,$*/floorplan.tcl,$(BUILD)/$*/synth.v,$(BUILD)/$*/floorplan.odb))

# power grid
$(BUILD)/%/grid.done: $(BUILD)/%/floorplan.done FORCE
	$(call stage,$*,grid,$< flow/$*/grid.tcl $(common_inputs),$(BUILD)/$*/grid.odb,\
	  $(call openroad,$*,$*/grid.tcl,$(BUILD)/$*/floorplan.odb,$(BUILD)/$*/grid.odb))

# scan flop swap
$(BUILD)/%/scan.done: $(BUILD)/%/grid.done FORCE
	$(call stage,$*,scan,$< flow/scan.tcl $(common_inputs),$(BUILD)/$*/scan.odb,\
	  $(call openroad,$*,scan.tcl,$(BUILD)/$*/grid.odb,$(BUILD)/$*/scan.odb))

# timing-driven global placement
$(BUILD)/%/place.done: $(BUILD)/%/scan.done FORCE
	$(call stage,$*,place,$< flow/place.tcl $(common_inputs),$(BUILD)/$*/place.odb,\
	  $(call openroad,$*,place.tcl,$(BUILD)/$*/scan.odb,$(BUILD)/$*/place.odb))

# repair of slew, capacitance and setup
$(BUILD)/%/repair.done: $(BUILD)/%/place.done FORCE
	$(call stage,$*,repair,$< flow/repair.tcl $(common_inputs),$(BUILD)/$*/repair.odb,\
	  $(call openroad,$*,repair.tcl,$(BUILD)/$*/place.odb,$(BUILD)/$*/repair.odb))

# detailed placement
$(BUILD)/%/detail.done: $(BUILD)/%/repair.done FORCE
	$(call stage,$*,detail,$< flow/detail.tcl $(common_inputs),$(BUILD)/$*/detail.odb,\
	  $(call openroad,$*,detail.tcl,$(BUILD)/$*/repair.odb,$(BUILD)/$*/detail.odb))

# abstract and timing views of the partition, each corner, and each corner's shift model ahead
# of it, in a session of its own
views := $(BUILD)/mcr_port/views
$(BUILD)/mcr_port/views.done: $(BUILD)/mcr_port/detail.done FORCE
	$(call stage,mcr_port,views,$< flow/abstract.tcl flow/platform.tcl flow/open.tcl flow/mcr_port/settings.tcl constraints/mcr_port_func.sdc constraints/mcr_port_shift.sdc,$(views)/mcr_port_fast.lib,\
	  $(call openroad,mcr_port,abstract.tcl,$(BUILD)/mcr_port/detail.odb,$(views)/mcr_port.lef) && \
	  $(foreach corner,slow typical fast,\
	    $(call openroad,mcr_port,abstract.tcl,$(BUILD)/mcr_port/detail.odb,$(views)/mcr_port_$(corner)_shift.lib) && \
	    $(call openroad,mcr_port,abstract.tcl,$(BUILD)/mcr_port/detail.odb,$(views)/mcr_port_$(corner).lib) &&) true)

# reports
$(BUILD)/%/report.done: $(BUILD)/%/detail.done FORCE
	$(call stage,$*,report,$< flow/report.tcl $(common_inputs),$(BUILD)/$*/report.txt,\
	  $(call openroad,$*,report.tcl,$(BUILD)/$*/detail.odb,$(BUILD)/$*/report.txt))

# placement pictures for runs/
runs/%-place.png: $(BUILD)/%/detail.done flow/picture.tcl flow/picture.py
	INPUT=$(BUILD)/$*/detail.odb OUTPUT=$@ openroad -no_init -no_splash -exit flow/picture.tcl \
	  > $(BUILD)/$*/logs/picture.log 2>&1 || { tail -20 $(BUILD)/$*/logs/picture.log; exit 1; }

# routed layout pictures for runs/, drawn from the final GDS
runs/%-final.png: $(BUILD)/%/final.done flow/gds_picture.py
	klayout -zz -r flow/gds_picture.py -rd gds=$(BUILD)/$*/final.gds -rd out=$@ -rd width=800

# targets by level
.PHONY: synth-% floorplan-% place-% repair-% detail-% abstract-mcr_port report-% picture-% final-picture-%
synth-%: $(BUILD)/%/synth.done ;
floorplan-%: $(BUILD)/%/grid.done ;
place-%: $(BUILD)/%/place.done ;
repair-%: $(BUILD)/%/repair.done ;
detail-%: $(BUILD)/%/detail.done ;
abstract-mcr_port: $(BUILD)/mcr_port/views.done ;
report-%: $(BUILD)/%/report.done ;
picture-%: runs/%-place.png ;
final-picture-%: runs/%-final.png ;

# Whole sign-off: both levels rebuilt to GDS, the command on each, and the project's own
# checks with their bad cases. The partition's run can go while the top is built (make -j2),
# and the top's follows it, since its levels check reads the partition's report. Every part
# runs whatever the others gave, and the target fails if any part failed. RECORD=--record
# renews runs/signoff.csv.
RECORD ?=
.PHONY: signoff signoff-mcr_port signoff-mcr_top signoff-scripts
signoff: signoff-mcr_port signoff-mcr_top
	@$(MAKE) --no-print-directory signoff-scripts; scripts=$$?; \
	failed=""; for level in mcr_port mcr_top; do \
	  grep "^SIGNOFF" $(BUILD)/logs/signoff-$$level.log; \
	  [ -f $(BUILD)/logs/signoff-$$level.failed ] && failed="$$failed $$level"; \
	done; [ $$scripts -eq 0 ] || failed="$$failed scripts"; \
	if [ -n "$$failed" ]; then echo "make signoff: failed in$$failed"; exit 1; fi; \
	echo "make signoff: every part ran and passed"

signoff-mcr_port: $(BUILD)/mcr_port/final.done
signoff-mcr_top: $(BUILD)/mcr_top/final.done signoff-mcr_port
signoff-mcr_port signoff-mcr_top: signoff-%:
	@mkdir -p $(BUILD)/logs
	@rm -f $(BUILD)/logs/signoff-$*.failed
	@signoff run signoff/$*.toml -D build=$(BUILD) $(RECORD) --out $(BUILD)/signoff/$* \
	  > $(BUILD)/logs/signoff-$*.log 2>&1 || touch $(BUILD)/logs/signoff-$*.failed; \
	  grep "^FAIL\|^SIGNOFF" $(BUILD)/logs/signoff-$*.log

signoff-scripts: $(BUILD)/mcr_port/final.done $(BUILD)/mcr_top/final.done
	@failed=""; \
	for target in signoff-own checks-broken scan-test-mcr_port scan-test-mcr_top \
	    crossing-skew crossing-skew-broken mac-pins-check mac-pins-broken handoff handoff-check-broken \
	    shift-reset-mcr_top buffer-fault-test; do \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff-scripts: failed in$$failed"; exit 1; fi

# checks in continuous integration
.PHONY: ci-signoff-mcr_top ci-signoff-mcr_port ci-early-mcr_port ci-early-mcr_top
ci: ci-signoff-mcr_top ci-signoff-mcr_port ci-flow check-floorplan check-floorplan-top ci-early-mcr_port ci-early-mcr_top \
  crossing-memory cycle-agreement

ci_vars_mcr_top := -D views=views
ci-signoff-mcr_top ci-signoff-mcr_port: ci-signoff-%:
	signoff run signoff/$*.toml -D build=$(BUILD) $(ci_vars_$*) --only lock,design,bench,mutants,coverage --out $(BUILD)/ci/$* > $(BUILD)/ci-$*.log 2>&1; \
	status=$$?; tail -40 $(BUILD)/ci-$*.log; exit $$status

ci-early-mcr_port: $(BUILD)/mcr_port/place.done
	signoff run signoff/mcr_port.toml -D build=$(BUILD) --early $(BUILD)/mcr_port/place.odb --out $(BUILD)/ci/early-mcr_port \
	  > $(BUILD)/ci-early-mcr_port.log 2>&1; status=$$?; tail -30 $(BUILD)/ci-early-mcr_port.log; exit $$status

ci-early-mcr_top: $(BUILD)/mcr_top/synth.done $(BUILD)/mcr_port/views.done
	signoff run signoff/mcr_top.toml -D build=$(BUILD) -D views=views --early $(BUILD)/mcr_top/synth.v --out $(BUILD)/ci/early-mcr_top \
	  > $(BUILD)/ci-early-mcr_top.log 2>&1; status=$$?; tail -30 $(BUILD)/ci-early-mcr_top.log; exit $$status

ci-flow: $(BUILD)/mcr_port/place.done
	@for mode in func shift; do \
	  LEVEL=mcr_port BUILD_DIR=$(BUILD)/mcr_port INPUT=$(BUILD)/mcr_port/place.odb MODE=$$mode \
	  openroad -no_init -no_splash -threads $(THREADS) -exit flow/checks.tcl > $(BUILD)/mcr_port/logs/checks_$$mode.log 2>&1; \
	  status=$$?; grep "^check" $(BUILD)/mcr_port/logs/checks_$$mode.log; \
	  [ $$status -eq 0 ] || { grep "ERROR\|Error" $(BUILD)/mcr_port/logs/checks_$$mode.log; exit 1; }; \
	done

check-floorplan: $(BUILD)/mcr_port/place.done
	@LEVEL=mcr_port INPUT=$(BUILD)/mcr_port/place.odb openroad -no_init -no_splash -exit tests/check_floorplan.tcl \
	  > $(BUILD)/mcr_port/logs/check_floorplan.log 2>&1; status=$$?; \
	  grep "^FAIL\|^check_floorplan" $(BUILD)/mcr_port/logs/check_floorplan.log; exit $$status
	@LEVEL=mcr_port INPUT=$(BUILD)/mcr_port/place.odb CASE=tests/cases/floorplan_moved_pin.tcl \
	  openroad -no_init -no_splash -exit tests/check_floorplan.tcl > $(BUILD)/mcr_port/logs/check_floorplan_case.log 2>&1; \
	  if [ $$? -eq 0 ]; then echo "check_floorplan passed a moved pin and a cut scan enable"; exit 1; fi; \
	  grep -q "FAIL: pin rx_data\[0\] is on the north edge" $(BUILD)/mcr_port/logs/check_floorplan_case.log \
	  && grep -q "FAIL: scan flop .* has SE off scan_en" $(BUILD)/mcr_port/logs/check_floorplan_case.log \
	  && echo "check_floorplan fails on tests/cases/floorplan_moved_pin.tcl as it should"

# The top's floorplan on the placed partition's views, and a bad case that it must fail.
# Continuous integration runs it with PORT_VIEWS=views, so that no partition is routed.
check-floorplan-top: $(BUILD)/mcr_top/scan.done
	@LEVEL=mcr_top INPUT=$(BUILD)/mcr_top/scan.odb openroad -no_init -no_splash -exit tests/check_floorplan.tcl \
	  > $(BUILD)/mcr_top/logs/check_floorplan.log 2>&1; status=$$?; \
	  grep "^FAIL\|^check_floorplan" $(BUILD)/mcr_top/logs/check_floorplan.log; exit $$status
	@LEVEL=mcr_top INPUT=$(BUILD)/mcr_top/scan.odb CASE=tests/cases/floorplan_top_turned_bank.tcl \
	  openroad -no_init -no_splash -exit tests/check_floorplan.tcl > $(BUILD)/mcr_top/logs/check_floorplan_case.log 2>&1; \
	  if [ $$? -eq 0 ]; then echo "check_floorplan passed a turned bank, a wide channel and a wide die"; exit 1; fi; \
	  grep -q "FAIL: macro .* is R180" $(BUILD)/mcr_top/logs/check_floorplan_case.log \
	  && grep -q "FAIL: channel between partitions 2 and 3 is" $(BUILD)/mcr_top/logs/check_floorplan_case.log \
	  && grep -q "FAIL: outline .* is .*:1, not 4:1" $(BUILD)/mcr_top/logs/check_floorplan_case.log \
	  && echo "check_floorplan fails on tests/cases/floorplan_top_turned_bank.tcl as it should"

# the floorplan check on a level's detailed placement, outside continuous integration
check-floorplan-%: $(BUILD)/%/detail.done
	@LEVEL=$* INPUT=$(BUILD)/$*/detail.odb openroad -no_init -no_splash -exit tests/check_floorplan.tcl \
	  > $(BUILD)/$*/logs/check_floorplan.log 2>&1; status=$$?; \
	  grep "^FAIL\|^check_floorplan" $(BUILD)/$*/logs/check_floorplan.log | head -40; exit $$status

# back end of each level
include flow/backend.mk
include flow/top_backend.mk

# Murphi models, outside continuous integration
include model/murphi/model.mk

# own sign-off scripts
include checks/checks.mk
include tests/scan.mk

# hand-off views, the MAC pin order and the crossing skew report
include flow/handoff.mk

# partition resets held through a scan shift, and a bit that changes in a bank
include tests/shift_reset.mk
include tests/buffer_fault.mk
