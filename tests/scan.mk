# scan shift simulation of the top through its eight chains, and of a chain that skips one of
# the top's flops, which it must fail on that chain alone
.PHONY: scan-test-mcr_top
scan-test-mcr_top: $(BUILD)/mcr_top/final.done
	@mkdir -p $(BUILD)/mcr_top/logs
	@tests/scan_shift.sh $(BUILD)/mcr_top > $(BUILD)/mcr_top/logs/scan_shift.log 2>&1; status=$$?; \
	  grep -E "^scan_shift: ((chain [0-9]+ )?(PASS|FAIL)|.* on no chain)" $(BUILD)/mcr_top/logs/scan_shift.log; \
	  [ $$status -eq 0 ] || exit 1
	@CASE=tests/cases/scan_skipped_top_flop.tcl tests/scan_shift.sh $(BUILD)/mcr_top \
	  > $(BUILD)/mcr_top/logs/scan_shift_case.log 2>&1; \
	  if [ $$? -eq 0 ]; then echo "scan_shift passed a chain that skips a top flop"; exit 1; fi; \
	  grep -q "^scan_shift: chain 5 FAIL" $(BUILD)/mcr_top/logs/scan_shift_case.log \
	  && grep -q "^scan_shift: FAIL, 1 of 8 chains" $(BUILD)/mcr_top/logs/scan_shift_case.log \
	  || { echo "scan_shift failed its bad case without the expected lines, see $(BUILD)/mcr_top/logs/scan_shift_case.log"; exit 1; }; \
	  grep "^scan_shift: chain 5 FAIL" $(BUILD)/mcr_top/logs/scan_shift_case.log; \
	  echo "scan_shift fails on tests/cases/scan_skipped_top_flop.tcl as it should"
