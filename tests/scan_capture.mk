# ============================================================================
# scan_capture.mk : stuck clock gate enable seen through a scan capture
# ============================================================================

SCAN_CAPTURE_MK := $(abspath $(lastword $(MAKEFILE_LIST)))

ifndef TOOLS_DIR
include $(dir $(SCAN_CAPTURE_MK))../tools/tools.mk
endif

BUILD    ?= build
PYTHON   ?= python3
KIT_VLOG ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog

# ----------------------------------------------------------------------------
# Netlists, fault and patterns
# ----------------------------------------------------------------------------

# The chains are traced in the netlist, and a floorplan check report, where
# one lies beside the netlist, must give the same lengths.
SCAN_CAPTURE_NETLIST ?= $(BUILD)/flow/route/srch.v
SCAN_CAPTURE_REPORT  ?= $(dir $(SCAN_CAPTURE_NETLIST))floorplan_check.txt
SCAN_CAPTURE_DIR     ?= $(BUILD)/capture/scan_en

# netlist whose clock gates take test_mode at SCE (release 1.2's), and its
# report if any
SCAN_CAPTURE_OLD_NETLIST ?=
SCAN_CAPTURE_OLD_REPORT  ?=
SCAN_CAPTURE_OLD_DIR     ?= $(BUILD)/capture/test_mode

# The enable is tied low. A gate stuck open would go unseen, because the
# registers behind the hold gate keep their own load conditions.
SCAN_CAPTURE_GATE     ?= g_gen[0].g_desp[0].u_despread.u_hold_gate.u_gate
SCAN_CAPTURE_STUCK    ?= 1'b0
SCAN_CAPTURE_SEED     ?= 1
SCAN_CAPTURE_PATTERNS ?= 4

SCAN_CAPTURE_MODELS = echo tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv; echo $(KIT_VLOG)/primitives.v; \
                      echo $(KIT_VLOG)/sky130_fd_sc_hd.v; echo +define+FUNCTIONAL

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Good and faulty netlists take the same patterns. The check passes when a
# bit that is known in both unloads differs.
.PHONY: scan-capture scan-capture-fails
scan-capture:
	rm -rf $(SCAN_CAPTURE_DIR)
	mkdir -p $(SCAN_CAPTURE_DIR)
	$(PYTHON) scripts/scan_capture.py chains --netlist $(SCAN_CAPTURE_NETLIST) \
	  $(if $(wildcard $(SCAN_CAPTURE_REPORT)),--report $(SCAN_CAPTURE_REPORT)) --out $(SCAN_CAPTURE_DIR)/chains.json \
	  --gates $(SCAN_CAPTURE_DIR)/gates.txt > $(SCAN_CAPTURE_DIR)/lengths.txt
	$(PYTHON) scripts/scan_capture.py fault --netlist $(SCAN_CAPTURE_NETLIST) --instance '$(SCAN_CAPTURE_GATE)' \
	  --pin GATE --value "$(SCAN_CAPTURE_STUCK)" --out $(SCAN_CAPTURE_DIR)/faulty.v
	{ echo tests/scan_capture_tb.sv; echo $(SCAN_CAPTURE_NETLIST); $(SCAN_CAPTURE_MODELS); } > $(SCAN_CAPTURE_DIR)/good.f
	{ echo tests/scan_capture_tb.sv; echo $(SCAN_CAPTURE_DIR)/faulty.v; $(SCAN_CAPTURE_MODELS); } > $(SCAN_CAPTURE_DIR)/faulty.f
	for run in good faulty; do \
	  $(call SCAN_CAPTURE_RUN,$(SCAN_CAPTURE_DIR)/$$run.f,$$(cat $(SCAN_CAPTURE_DIR)/lengths.txt) \
	    +seed=$(SCAN_CAPTURE_SEED) +patterns=$(SCAN_CAPTURE_PATTERNS) +stream=$(SCAN_CAPTURE_DIR)/$$run.txt) \
	    > $(SCAN_CAPTURE_DIR)/$$run.log 2>&1 || { tail -20 $(SCAN_CAPTURE_DIR)/$$run.log; exit 1; }; \
	  grep -q "^CAPTURE DONE" $(SCAN_CAPTURE_DIR)/$$run.log || { grep "^CAPTURE" $(SCAN_CAPTURE_DIR)/$$run.log; exit 1; }; \
	done
	$(PYTHON) scripts/scan_capture.py compare --chains $(SCAN_CAPTURE_DIR)/chains.json --good $(SCAN_CAPTURE_DIR)/good.txt \
	  --faulty $(SCAN_CAPTURE_DIR)/faulty.txt > $(SCAN_CAPTURE_DIR)/compare.txt || { cat $(SCAN_CAPTURE_DIR)/compare.txt; exit 1; }
	@cat $(SCAN_CAPTURE_DIR)/gates.txt
	@grep -h "^CAPTURE DONE" $(SCAN_CAPTURE_DIR)/good.log
	@cat $(SCAN_CAPTURE_DIR)/compare.txt

# With the gates' test enable on test_mode every gate is open in capture, so
# the same fault must not show and the check must fail.
scan-capture-fails:
	$(if $(SCAN_CAPTURE_OLD_NETLIST),,$(error SCAN_CAPTURE_OLD_NETLIST must name a netlist whose gates take test_mode at SCE))
	mkdir -p $(dir $(SCAN_CAPTURE_OLD_DIR))
	! $(MAKE) --no-print-directory -f $(SCAN_CAPTURE_MK) scan-capture SCAN_CAPTURE_NETLIST=$(SCAN_CAPTURE_OLD_NETLIST) \
	  SCAN_CAPTURE_REPORT=$(SCAN_CAPTURE_OLD_REPORT) SCAN_CAPTURE_DIR=$(SCAN_CAPTURE_OLD_DIR) \
	  > $(SCAN_CAPTURE_OLD_DIR).log 2>&1
	@grep -x "clock gates' SCE: [0-9]* from test_mode" $(SCAN_CAPTURE_OLD_DIR)/gates.txt
	@grep -h "^CAPTURE DONE" $(SCAN_CAPTURE_OLD_DIR)/good.log
	@grep "^SCAN CAPTURE FAIL" $(SCAN_CAPTURE_OLD_DIR)/compare.txt
	@echo "the fault did not show with the gates' test enable on test_mode, as it must"
