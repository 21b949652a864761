# ============================================================================
# Makefile : simulation, implementation and sign-off of srch
# ============================================================================

BUILD   ?= build
SIGNOFF ?= signoff
PYTHON  ?= python3
JOBS    ?= 8

# --release for the release run
SIGNOFF_FLAGS ?=

-include tools/tools.mk
-include flow/flow.mk
-include tests/scan_capture.mk

# ----------------------------------------------------------------------------
# Revision
# ----------------------------------------------------------------------------

# REVISION=final (flow/flow.mk) runs the same targets on the patched copy of
# eco/ and on the final revision's layout, with their results in folders of
# their own.
BASE_CONFIG  := signoff/srch_90.toml
FINAL_CONFIG := signoff/srch_final_90.toml

ifeq ($(REVISION),final)
CONFIG        := $(FINAL_CONFIG)
SIM_DIR        = $(abspath $(BUILD))/final/sim
DESIGN_PREFIX  = $(ECO_TREE)/
DESIGN_READY   = $(ECO_LOG)
SOURCES_TOML   = signoff/srch_final_sources.toml
OUT_PREFIX     = final_
else
CONFIG        := $(BASE_CONFIG)
SIM_DIR        = $(BUILD)/sim
DESIGN_PREFIX  =
DESIGN_READY   =
SOURCES_TOML   = signoff/srch_sources.toml
OUT_PREFIX     =
endif

.PHONY: all model-test cases function function-final early-check ci signoff signoff-final clean-signoff

all: function

# Reference model
model-test:
	$(PYTHON) -m pytest -q model

# The locked cases at 13.333 ns and the 90 MHz grade's own cases NAME_90
GRADE_PERIOD = 11.111
GRADE_SUFFIX = _90

cases:
	$(PYTHON) model/make_cases.py
	$(PYTHON) model/make_cases.py --period-ns $(GRADE_PERIOD) --suffix $(GRADE_SUFFIX)

# The generator must write the locked cases byte for byte at 13.333 ns. The
# second target compares a set made at 13.334 ns and a copy of the locked set
# with one byte changed, where the compare must fail.
CASES_CHECK   = $(BUILD)/cases_check
CASES_COMPARE = diff -r -q -x '*$(GRADE_SUFFIX)' -x 'README$(GRADE_SUFFIX).rst' tests/cases $(1)

.PHONY: cases-check cases-check-fails
cases-check:
	rm -rf $(CASES_CHECK)
	mkdir -p $(CASES_CHECK)
	$(PYTHON) model/make_cases.py --period-ns 13.333 --out $(CASES_CHECK) > $(CASES_CHECK).log 2>&1 \
	  || { tail -20 $(CASES_CHECK).log; exit 1; }
	$(call CASES_COMPARE,$(CASES_CHECK))
	@echo "$$(find $(CASES_CHECK) -type f | wc -l) files written at 13.333 ns equal the locked cases"

cases-check-fails:
	rm -rf $(CASES_CHECK)_period $(CASES_CHECK)_byte
	mkdir -p $(CASES_CHECK)_period
	$(PYTHON) model/make_cases.py --period-ns 13.334 --out $(CASES_CHECK)_period > $(CASES_CHECK)_period.log 2>&1 \
	  || { tail -20 $(CASES_CHECK)_period.log; exit 1; }
	! $(call CASES_COMPARE,$(CASES_CHECK)_period) > $(CASES_CHECK)_period.txt
	@grep "^Files tests/cases/search/samples.hex and .* differ$$" $(CASES_CHECK)_period.txt
	cp -r tests/cases $(CASES_CHECK)_byte
	$(PYTHON) -c "import sys; data = bytearray(open(sys.argv[1], 'rb').read()); data[100] ^= 1; \
	  open(sys.argv[1], 'wb').write(data)" $(CASES_CHECK)_byte/config/expected.hex
	! $(call CASES_COMPARE,$(CASES_CHECK)_byte) > $(CASES_CHECK)_byte.txt
	@grep "^Files tests/cases/config/expected.hex and .* differ$$" $(CASES_CHECK)_byte.txt
	@echo "the compare failed on both bad sets, as it must"

# The locked cases must still pass on the grade's RTL at 13.333 ns. The
# description of that run is design.json with the 75 MHz clock and the
# locked case names, written into the build folder.
LOCKED_DESIGN = $(BUILD)/$(if $(filter final,$(REVISION)),final/)design_75.json
LOCKED_CONFIG = signoff/srch$(if $(filter final,$(REVISION)),_final)_cases_75.toml

.PHONY: bench-locked
bench-locked: $(DESIGN_READY)
	mkdir -p $(BUILD)
	$(PYTHON) -c "import json, sys; design = json.load(open(sys.argv[1])); \
	  design['clocks'][0].update(period_ns=13.333, target_ns=13.333); \
	  runs = [run.replace('$(GRADE_SUFFIX)', '') for run in design['bench']['plusargs']]; \
	  design['bench']['plusargs'] = list(dict.fromkeys(runs)); \
	  json.dump(design, open(sys.argv[2], 'w'), indent=2)" $(if $(filter final,$(REVISION)),$(ECO_DESIGN),design.json) $(LOCKED_DESIGN)
	$(SIGNOFF) run $(LOCKED_CONFIG) -j $(JOBS) --only design,bench --out $(BUILD)/signoff/$(OUT_PREFIX)bench_locked

# Cases of the grade alone on the testbench, the configuration link's
# acceptance testbench and the capture timing testbench, each run from a
# description that make writes into the build folder
FAULT_CASES   = abort_capture jobs_first latch_step capture_zero capture_one code_groups_low code_groups_high
FAULT_PREFIX  = $(BUILD)/$(if $(filter final,$(REVISION)),final/)
FAULT_CONFIG  = signoff/srch$(if $(filter final,$(REVISION)),_final)_faults_90.toml
FAULT_SOURCE  = $(if $(filter final,$(REVISION)),$(ECO_DESIGN),design.json)
LINK_ARGS     = +hold=400 +slow=16
LINK_RUNS     = '$(LINK_ARGS)' +part=queue
CAPTURE_RUNS  = +part=timing +part=round +part=window

.PHONY: bench-faults link-bench capture-bench interface-tests interface-tests-final
bench-faults: $(DESIGN_READY)
	mkdir -p $(FAULT_PREFIX)
	$(PYTHON) -c "import json, sys; design = json.load(open(sys.argv[1])); \
	  design['bench']['plusargs'] = ['+test=%s$(GRADE_SUFFIX)' % name for name in sys.argv[3:]]; \
	  json.dump(design, open(sys.argv[2], 'w'), indent=2)" $(FAULT_SOURCE) $(FAULT_PREFIX)design_faults.json $(FAULT_CASES)
	$(SIGNOFF) run $(FAULT_CONFIG) -j $(JOBS) --only design,bench --out $(BUILD)/signoff/$(OUT_PREFIX)bench_faults

link-bench: $(DESIGN_READY)
	mkdir -p $(FAULT_PREFIX)
	$(PYTHON) -c "import json, sys; design = json.load(open(sys.argv[1])); \
	  design['bench'] = dict(design['bench'], top='link_tb', files=[sys.argv[3]], data=[], defines=[], \
	                         plusargs=sys.argv[4:]); \
	  json.dump(design, open(sys.argv[2], 'w'), indent=2)" \
	  $(FAULT_SOURCE) $(FAULT_PREFIX)design_link.json $(if $(filter final,$(REVISION)),$(ECO_TREE_PATH)/)tests/link_tb.sv $(LINK_RUNS)
	$(SIGNOFF) run $(FAULT_CONFIG) -D bench=link -j $(JOBS) --only design,bench --out $(BUILD)/signoff/$(OUT_PREFIX)link_bench

capture-bench: $(DESIGN_READY)
	mkdir -p $(FAULT_PREFIX)
	$(PYTHON) -c "import json, sys; design = json.load(open(sys.argv[1])); \
	  design['bench'] = dict(design['bench'], top='capture_tb', files=[sys.argv[3]], data=[], defines=[], \
	                         plusargs=sys.argv[4:]); \
	  json.dump(design, open(sys.argv[2], 'w'), indent=2)" \
	  $(FAULT_SOURCE) $(FAULT_PREFIX)design_capture.json $(if $(filter final,$(REVISION)),$(ECO_TREE_PATH)/)tests/capture_tb.sv $(CAPTURE_RUNS)
	$(SIGNOFF) run $(FAULT_CONFIG) -D bench=capture -j $(JOBS) --only design,bench --out $(BUILD)/signoff/$(OUT_PREFIX)capture_bench

interface-tests: bench-faults link-bench capture-bench

# Single-entry changes of the SSC allocation table that no STEP2 report of
# the code-group cases shows, from the cases and the reference model alone.
# The second target gives the first case alone, which decodes only groups 0
# to 31, where the count must not be zero.
GROUP_CASES = tests/cases/code_groups_low$(GRADE_SUFFIX) tests/cases/code_groups_high$(GRADE_SUFFIX)

.PHONY: table-faults table-faults-fails
table-faults:
	$(PYTHON) scripts/table_faults.py $(GROUP_CASES)

table-faults-fails:
	! $(PYTHON) scripts/table_faults.py $(firstword $(GROUP_CASES)) > $(BUILD)/table_faults_fails.txt
	@grep "^TABLE FAULTS FAIL" $(BUILD)/table_faults_fails.txt
	@echo "the check failed on the groups 0 to 31 alone, as it must"

# The code-group cases on a copy of the comma-free decoder whose SSC table
# gives group 58 the SSC number 10 in slot 9 (9 in TS 25.213 Table 4): the
# case that decodes group 58 must fail, and the one that decodes groups 0 to
# 31 must pass. The edit stops the target if line 83 no longer holds the row.
GROUPS_SPOILED = $(BUILD)/groups_spoiled
GROUPS_ROW     = '{ 5, 10, 10, 12,  8, 11,  9,  7,  8,  9,  5, 12,  6,  7,  6},

.PHONY: code-groups-fails
code-groups-fails:
	rm -rf $(GROUPS_SPOILED) $(BUILD)/signoff/groups_spoiled
	mkdir -p $(GROUPS_SPOILED)
	$(PYTHON) -c "import sys; text = open('rtl/srch_cfd.sv').read().split('\n'); \
	  row = \"    $(GROUPS_ROW)\"; \
	  sys.exit('line 83 of rtl/srch_cfd.sv is not the row of group 58') if text[82] != row else None; \
	  text[82] = row.replace(' 8,  9,  5', ' 8, 10,  5'); \
	  open(sys.argv[1], 'w').write('\n'.join(text))" $(GROUPS_SPOILED)/srch_cfd.sv
	! diff -q rtl/srch_cfd.sv $(GROUPS_SPOILED)/srch_cfd.sv > /dev/null
	$(PYTHON) -c "import json, sys; design = json.load(open('design.json')); \
	  design['files'] = [sys.argv[2] if name == 'rtl/srch_cfd.sv' else name for name in design['files']]; \
	  design['bench']['plusargs'] = ['+test=code_groups_low$(GRADE_SUFFIX)', '+test=code_groups_high$(GRADE_SUFFIX)']; \
	  json.dump(design, open(sys.argv[1], 'w'), indent=2)" $(BUILD)/design_groups_spoiled.json $(GROUPS_SPOILED)/srch_cfd.sv
	! $(SIGNOFF) run $(FAULT_CONFIG) -D bench=groups_spoiled -j $(JOBS) --only design,bench \
	  --out $(BUILD)/signoff/groups_spoiled > $(GROUPS_SPOILED)/signoff.log 2>&1
	@grep -q "^BENCH PASS" $(BUILD)/signoff/groups_spoiled/bench/run.test=code_groups_low$(GRADE_SUFFIX).log
	@grep "^BENCH FAIL" $(BUILD)/signoff/groups_spoiled/bench/run.test=code_groups_high$(GRADE_SUFFIX).log
	@echo "code_groups_high$(GRADE_SUFFIX) failed on the spoiled table and code_groups_low$(GRADE_SUFFIX) passed, as they must"

interface-tests-final:
	$(MAKE) --no-print-directory interface-tests REVISION=final

# Function on the RTL (testbench, and mutants once the bench passes)
function: $(DESIGN_READY)
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/$(OUT_PREFIX)function

# lock, design and bench of the final revision on the patched copy
function-final: $(ECO_LOG)
	$(SIGNOFF) run $(FINAL_CONFIG) -j $(JOBS) --only lock,design,bench --out $(BUILD)/signoff/final_ci

# Antenna-2 offset of the diversity case over 30 noise draws, from the
# patched copy's own model
.PHONY: offset-study
offset-study: $(ECO_LOG)
	$(PYTHON) $(ECO_TREE_PATH)/model/offset_study.py --tree $(ECO_TREE_PATH) > $(ECO_BUILD)/offset_study.txt \
	  || { cat $(ECO_BUILD)/offset_study.txt; exit 1; }
	@cat $(ECO_BUILD)/offset_study.txt

# Unit miters of mutant survivors against the unmutated RTL. The second
# target runs the same flow on a mutant that changes its unit's outputs (the
# peak picker's state without reset), where the miter must fail.
.PHONY: mutant-proofs mutant-proofs-fail
mutant-proofs: $(DESIGN_READY)
	$(PYTHON) scripts/mutant_proof.py --rtl $(DESIGN_PREFIX)rtl --out $(BUILD)/$(OUT_PREFIX)mutant_proof

mutant-proofs-fail:
	$(PYTHON) scripts/mutant_proof.py --negative --out $(BUILD)/mutant_proof_fail

# Every concurrent assertion of the RTL must fail in its bench case on a copy
# with one line broken, and the unedited copy must pass the same cases. The
# second target gives one edit that changes nothing and one that breaks the
# design but not its assertion's rule, where the check must fail.
ASSERT_RUN    = $(call FOUR_STATE_RUN,@files@,+test=@case@ +period_ns=13.333)
ASSERT_MODELS = $(DESIGN_PREFIX)tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv $(KIT_VLOG)/primitives.v \
                $(KIT_VLOG)/sky130_fd_sc_hd.v +define+FUNCTIONAL
ASSERT_CHECK  = $(PYTHON) scripts/assertion_fails.py --revision $(REVISION) --tree $(or $(DESIGN_PREFIX),.) \
                --run '$(ASSERT_RUN)' --failed '$(SIM_ASSERT_FAILED)' --models $(ASSERT_MODELS)

.PHONY: assertion-fails assertion-fails-fail assertion-survey
assertion-fails: $(DESIGN_READY)
	$(ASSERT_CHECK) --out $(BUILD)/$(OUT_PREFIX)assertion_fails

# the same edits on every case of the bench, to show which cases reach each rule
assertion-survey: $(DESIGN_READY)
	$(ASSERT_CHECK) --survey --out $(BUILD)/$(OUT_PREFIX)assertion_survey

assertion-fails-fail: $(DESIGN_READY)
	! $(ASSERT_CHECK) --negative --out $(BUILD)/$(OUT_PREFIX)assertion_fails_fail
	@grep "^FAIL  deselect_after_access" $(BUILD)/$(OUT_PREFIX)assertion_fails_fail/report.txt
	@grep "^FAIL  load_between_chips" $(BUILD)/$(OUT_PREFIX)assertion_fails_fail/report.txt
	@grep -q "^PASS  control" $(BUILD)/$(OUT_PREFIX)assertion_fails_fail/report.txt
	@echo "the check failed on both edits that keep their rule, as it must"

# Continuous integration: function, placement flow, equivalence and early checks
ci: model-test interface-tests table-faults table-faults-fails function assertion-fails ci-flow equivalence early check-floorplan check-floorplan-fails \
    function-final interface-tests-final

# Short four-state run: the bench fails if a control output is unknown
# after reset. The final revision's bench runs in the patched copy, where
# its cases lie.
KIT_VLOG = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog

.PHONY: four-state
four-state: $(DESIGN_READY)
	mkdir -p $(SIM_DIR)
	{ echo $(DESIGN_PREFIX)tb/srch_tb.sv; \
	  $(PYTHON) -c "import json; print(chr(10).join('$(DESIGN_PREFIX)' + f for f in json.load(open('$(DESIGN_PREFIX)design.json'))['files']))"; \
	  echo $(DESIGN_PREFIX)tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv; echo $(KIT_VLOG)/primitives.v; \
	  echo $(KIT_VLOG)/sky130_fd_sc_hd.v; echo +define+FUNCTIONAL; } > $(SIM_DIR)/files.f
	$(if $(DESIGN_PREFIX),cd $(DESIGN_PREFIX) && )$(call FOUR_STATE_RUN,$(SIM_DIR)/files.f,+test=config$(GRADE_SUFFIX) +period_ns=$(GRADE_PERIOD)) > $(SIM_DIR)/four_state.log 2>&1 \
	  || { tail -20 $(SIM_DIR)/four_state.log; exit 1; }
	grep -q "^BENCH PASS" $(SIM_DIR)/four_state.log
	@tail -1 $(SIM_DIR)/four_state.log

# Scan flush of the routed netlist through every chain, with the chain
# lengths that the floorplan check counted.
SCAN_NETLIST ?= $(BUILD)/$(if $(filter final,$(REVISION)),final/)flow/route/srch.v
SCAN_REPORT  ?= $(BUILD)/$(if $(filter final,$(REVISION)),final/)flow/route/floorplan_check.txt

.PHONY: scan-shift
scan-shift: $(DESIGN_READY)
	mkdir -p $(SIM_DIR)
	{ echo $(DESIGN_PREFIX)tb/scan_shift_tb.sv; echo $(SCAN_NETLIST); echo $(DESIGN_PREFIX)tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv; \
	  echo $(KIT_VLOG)/primitives.v; echo $(KIT_VLOG)/sky130_fd_sc_hd.v; echo +define+FUNCTIONAL; } > $(SIM_DIR)/scan_files.f
	$(PYTHON) -c "import re,sys; print(' '.join('+length%s=%s' % m for m in re.findall(r'chain (\d): scan_in\[\d\] to scan_out\[\d\], (\d+) flops', open(sys.argv[1]).read())))" \
	  $(SCAN_REPORT) > $(SIM_DIR)/scan_lengths.txt
	$(call SCAN_SHIFT_RUN,$(SIM_DIR)/scan_files.f,$$(cat $(SIM_DIR)/scan_lengths.txt)) > $(SIM_DIR)/scan_shift.log 2>&1 \
	  || { tail -20 $(SIM_DIR)/scan_shift.log; exit 1; }
	grep -q "^SCAN PASS" $(SIM_DIR)/scan_shift.log
	@grep "^SCAN" $(SIM_DIR)/scan_shift.log

# The flush must fail on a broken chain: a copy of the netlist with one
# scan data pin tied low.
.PHONY: scan-shift-fails
scan-shift-fails:
	mkdir -p $(SIM_DIR)/broken
	awk '/\.SCD\(/ && ++seen == 5000 { sub(/\.SCD\([^)]*\)/, ".SCD(1'"'"'b0)") } { print }' $(SCAN_NETLIST) > $(SIM_DIR)/broken/srch.v
	! $(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(SIM_DIR)/broken/srch.v SIM_DIR=$(SIM_DIR)/broken > /dev/null 2>&1
	@grep "^SCAN FAIL" $(SIM_DIR)/broken/scan_shift.log
	@echo "the flush failed on the broken chain, as it must"

# Load rates of the workload run, the case of the power check: SRAM port 0,
# the enable of every clock gate and the load of every register with an
# enable. The synthesized netlist gives the SRAM ports, the gates and the
# enable pins. Synthesis gives no enable pin to a register with a reset (nor
# to some others), so their loads come from a flat model of the RTL, run on
# the same case.
LOAD_DIR    ?= $(BUILD)/load_rates
LOAD_CASE   ?= workload
LOAD_SRAMS  ?=
YOSYS       ?= yosys
LOAD_MODELS  = echo tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv; echo $(KIT_VLOG)/primitives.v; \
               echo $(KIT_VLOG)/sky130_fd_sc_hd.v; echo +define+FUNCTIONAL

.PHONY: load-rates load-rates-fails
load-rates: $(SYNTH_NET)
	$(if $(filter final,$(REVISION)),$(error load-rates counts the base revision only))
	rm -rf $(LOAD_DIR)
	mkdir -p $(LOAD_DIR)
	LOAD_MODEL_OUT=$(LOAD_DIR) LOAD_MODEL_TOP=$(SYNTH_TOP) LOAD_MODEL_LIBS='$(SYNTH_LIBS)' LOAD_MODEL_RTL='$(SYNTH_RTL)' \
	  $(YOSYS) -q -l $(LOAD_DIR)/model.log -c scripts/load_model.tcl > /dev/null || { tail -20 $(LOAD_DIR)/model.log; exit 1; }
	$(PYTHON) scripts/load_rates.py probe --netlist $(SYNTH_NET) --model $(LOAD_DIR)/model.json \
	  $(if $(LOAD_SRAMS),--srams $(LOAD_SRAMS)) --out $(LOAD_DIR)
	{ echo tb/srch_tb.sv; echo $(SYNTH_NET); echo $(LOAD_DIR)/load_probe_netlist.sv; $(LOAD_MODELS); } > $(LOAD_DIR)/netlist_files.f
	{ echo tb/srch_tb.sv; echo $(LOAD_DIR)/model.v; echo $(LOAD_DIR)/load_probe_model.sv; $(LOAD_MODELS); } > $(LOAD_DIR)/model_files.f
	$(call LOAD_RUN,$(LOAD_DIR)/netlist_files.f,+test=$(LOAD_CASE)) > $(LOAD_DIR)/netlist_run.log 2>&1 \
	  || { tail -20 $(LOAD_DIR)/netlist_run.log; exit 1; }
	$(call LOAD_RUN,$(LOAD_DIR)/model_files.f,+test=$(LOAD_CASE)) > $(LOAD_DIR)/model_run.log 2>&1 \
	  || { tail -20 $(LOAD_DIR)/model_run.log; exit 1; }
	$(PYTHON) scripts/load_rates.py tables --signals $(LOAD_DIR)/load_signals.json \
	  --netlist-log $(LOAD_DIR)/netlist_run.log --model-log $(LOAD_DIR)/model_run.log \
	  --command "make load-rates" --commit "$$(git describe --always --dirty --abbrev=7)" \
	  --out $(LOAD_DIR)/load_rates.rst > /dev/null
	@echo "load rates in $(LOAD_DIR)/load_rates.rst"

# The count must fail on an SRAM path that the netlist lacks and on a run
# that ends without BENCH PASS (a case that does not exist).
load-rates-fails: $(SYNTH_NET)
	! $(MAKE) --no-print-directory load-rates LOAD_DIR=$(LOAD_DIR)_bad_path LOAD_SRAMS="u_ram_psc0 u_ram_psc9" \
	  > $(LOAD_DIR)_bad_path.log 2>&1
	grep "^load_rates: FAIL no .* instance u_ram_psc9.u_macro" $(LOAD_DIR)_bad_path.log
	! $(MAKE) --no-print-directory load-rates LOAD_DIR=$(LOAD_DIR)_bad_run LOAD_CASE=no_such_case \
	  > $(LOAD_DIR)_bad_run.log 2>&1
	grep "^load_rates: FAIL .*did not end with BENCH PASS" $(LOAD_DIR)_bad_run.log
	@echo "the count failed on both bad inputs, as it must"

# Supply feed points of the IR check, at the met5 strap ends of the routed
# layout, into the committed signoff/srch_sources.toml (srch_final_sources.toml
# for the final revision).
.PHONY: power-sources
power-sources: $(FINAL_DIR)/srch.def
	$(PYTHON) scripts/power_sources.py --def $< --out $(SOURCES_TOML)

# ----------------------------------------------------------------------------
# Routed netlist against the RTL
# ----------------------------------------------------------------------------

# The routed netlist keeps the RTL's register names, so each revision's is
# proved against the RTL's reference in one step, register by register, with
# scan_en held at 0 and the scan outputs left out of both.
ROUTED_CLAIM = rtl_paired

$(EQUIV_DIR)/final_netlist.v: $(FINAL_DIR)/srch.def
	mkdir -p $(@D)
	$(PYTHON) scripts/drop_ports.py scan_out $(FINAL_DIR)/srch.v $@

.PHONY: equivalence-routed equivalence-routed-fails
equivalence-routed: $(EQUIV_DIR)/reference.v $(EQUIV_DIR)/final_netlist.v
	$(call EQUIV_RUN,$(EQUIV_DIR)/routed,$(EQUIV_DIR)/reference.v,$(EQUIV_DIR)/final_netlist.v,,$(ROUTED_CLAIM),$(EQUIV_DIR)/reference.v.boxes)

# The sign-off's RTL comparison leaves these registers to random cycles (run
# record equivalence_points). Each register's next state in the routed
# netlist is proved equal to that of the RTL as the sign-off reads it, from
# the registers that it reads, with scan_en held at 0.
POINTS_BOTH  = u_energy.high_low_i u_energy.high_low_q u_ssc_corr.high_low_i u_ssc_corr.high_low_q u_energy.ver_verified
POINTS_BASE  = $(POINTS_BOTH)
POINTS_FINAL = $(POINTS_BOTH) u_energy.weighted_high_low_i u_energy.weighted_high_low_q
POINTS       = $(if $(filter final,$(REVISION)),$(POINTS_FINAL),$(POINTS_BASE))

POINTS_DIR     = $(FLOW_BUILD)/points
POINTS_NETLIST ?= $(FINAL_DIR)/srch.v
POINTS_DESIGN  = $(if $(filter final,$(REVISION)),$(ECO_DESIGN),design.json)
POINTS_JOBS   ?= 4
SPOILED        = $(POINTS_DIR)/spoiled

POINTS_RUN = $(PYTHON) scripts/equivalence_points.py --design $(POINTS_DESIGN) --root . \
  $(foreach setting,$(SYNTH_PARAMETERS),--parameter $(setting)) \
  --liberty $(KIT_LIB)/sky130_fd_sc_hd__ss_100C_1v60.lib --box-liberty $(SRAM_LIB) \
  --clock clk --hold scan_en=0 --jobs $(POINTS_JOBS)

.PHONY: equivalence-points equivalence-points-fails
equivalence-points: $(FINAL_DIR)/srch.def $(DESIGN_READY)
	$(POINTS_RUN) --netlist $(POINTS_NETLIST) --work $(POINTS_DIR)/routed $(POINTS)

# Both proofs must fail on a copy of the routed netlist in which one gate
# computes another function. The gate lies in the cone of bit 7 of the first
# register, one of the bits that the sign-off leaves to random cycles, and in
# none of the bits below it.
$(SPOILED)/srch.v: $(FINAL_DIR)/srch.def $(DESIGN_READY)
	$(POINTS_RUN) --netlist $(FINAL_DIR)/srch.v --work $(SPOILED)/cone --spoil $@ --spoil-bit 7 $(firstword $(POINTS))

equivalence-points-fails: $(SPOILED)/srch.v
	! $(POINTS_RUN) --netlist $< --work $(SPOILED)/proof $(firstword $(POINTS))
	@grep "^POINTS FAIL" $(SPOILED)/proof/report.txt
	@echo "the proof of the points failed on the spoiled netlist, as it must"

equivalence-routed-fails: $(SPOILED)/srch.v $(EQUIV_DIR)/reference.v
	$(PYTHON) scripts/drop_ports.py scan_out $< $(SPOILED)/netlist.v
	! $(call EQUIV_RUN,$(SPOILED)/routed,$(EQUIV_DIR)/reference.v,$(SPOILED)/netlist.v,,$(ROUTED_CLAIM),$(EQUIV_DIR)/reference.v.boxes)
	@echo "the routed proof failed on the spoiled netlist, as it must"

# Pin positions of both revisions' released layouts into doc/pins.rst, which
# the integration notes include. It fails where a pin or the die differs.
PIN_DEFS = $(BUILD)/flow/final/srch.def $(BUILD)/final/flow/final/srch.def

# $(1) base DEF, $(2) final DEF, $(3) table written
define pin_table
	{ printf '%s\n' '..' \
	    '   ==========================================================================' \
	    '   pins.rst : generated pin table of both revisions' \
	    '   ==========================================================================' '' '..' \
	    '   Generated by make pin-table, not edited by hand: the output of' '' \
	    '      python3 scripts/pin_table.py --base BASE_DEF --final FINAL_DEF' '' \
	    '   where BASE_DEF and FINAL_DEF are the srch.def files that make final' \
	    '   writes for the base and the final revision.' ''; \
	  $(PYTHON) scripts/pin_table.py --base $(1) --final $(2); } > $(3)
endef

.PHONY: pin-table pin-check pin-check-fails
pin-table:
	$(MAKE) --no-print-directory final REVISION=base
	$(MAKE) --no-print-directory final REVISION=final
	$(call pin_table,$(word 1,$(PIN_DEFS)),$(word 2,$(PIN_DEFS)),doc/pins.rst.new)
	mv doc/pins.rst.new doc/pins.rst
	@tail -1 doc/pins.rst

# doc/pins.rst holds release 1.2's pins (commit b43df03). Both revisions'
# layouts must give the same table, pin for pin. The second target moves one
# pin of the base by 0.46 um, where the check must fail.
pin-check:
	mkdir -p $(BUILD)/pins
	$(call pin_table,$(word 1,$(PIN_DEFS)),$(word 2,$(PIN_DEFS)),$(BUILD)/pins/pins.rst)
	diff doc/pins.rst $(BUILD)/pins/pins.rst
	@echo "both revisions' pins and die equal release 1.2's table"

pin-check-fails:
	mkdir -p $(BUILD)/pins
	awk '/^ *- rst_n \+ NET/ { pin = 1 } pin && /FIXED \( / { sub(/FIXED \( [0-9]+/, "FIXED ( 1478210"); pin = 0 } { print }' \
	  $(word 1,$(PIN_DEFS)) > $(BUILD)/pins/moved.def
	! $(MAKE) --no-print-directory pin-check PIN_DEFS="$(BUILD)/pins/moved.def $(word 2,$(PIN_DEFS))" > $(BUILD)/pins/moved.log 2>&1
	@grep "^rst_n .* 1478.210 " $(BUILD)/pins/pins.rst
	@echo "the pin check failed on the moved pin, as it must"

# Whole sign-off on the routed design. The command's clock latency counts
# registers only, so the insertion cap is checked first on every flop and
# SRAM clock pin of the routed layout. The floorplan check counts the scan
# chains for the flush and holds the utilization to the plan's figure. The
# hand-off views come before the sign-off, which compares the committed LEF
# and Liberty models with them. The base comes first: the final revision's
# floorplan check compares its macros, pins, taps and grid with the base's
# final layout, and the pin check compares both with the committed table.
# A check that fails is listed in SIGNOFF_MISSES and the run goes on to the
# sign-off command; the target then fails at its end.
SIGNOFF_MISSES = $(BUILD)/signoff/misses.txt
SIGNOFF_STEP   = $(MAKE) --no-print-directory $(1) || echo "$(1)" >> $(SIGNOFF_MISSES)

signoff:
	mkdir -p $(BUILD)/signoff
	rm -f $(SIGNOFF_MISSES)
	$(MAKE) --no-print-directory signoff-revision REVISION=base SIGNOFF_CONFIG=$(BASE_CONFIG) SIGNOFF_OUT=full
	$(MAKE) --no-print-directory signoff-revision REVISION=final SIGNOFF_CONFIG=$(FINAL_CONFIG) SIGNOFF_OUT=final_full
	$(call SIGNOFF_STEP,pin-check)
	@if [ -s $(SIGNOFF_MISSES) ]; then echo "checks that failed:"; cat $(SIGNOFF_MISSES); exit 1; fi

# The final revision's part alone, on a base that is already built
signoff-final:
	mkdir -p $(BUILD)/signoff
	rm -f $(SIGNOFF_MISSES)
	$(MAKE) --no-print-directory signoff-revision REVISION=final SIGNOFF_CONFIG=$(FINAL_CONFIG) SIGNOFF_OUT=final_full
	$(call SIGNOFF_STEP,pin-check)
	@if [ -s $(SIGNOFF_MISSES) ]; then echo "checks that failed:"; cat $(SIGNOFF_MISSES); exit 1; fi

.PHONY: signoff-revision
signoff-revision:
	$(MAKE) --no-print-directory synth final REVISION=$(REVISION)
	$(call SIGNOFF_STEP,check-floorplan REVISION=$(REVISION) LAYOUT_STAGE=route)
	$(call SIGNOFF_STEP,check-insertion REVISION=$(REVISION) INSERTION_STAGE=route)
	$(call SIGNOFF_STEP,scan-shift REVISION=$(REVISION))
	$(call SIGNOFF_STEP,four-state REVISION=$(REVISION))
	$(call SIGNOFF_STEP,power-sources REVISION=$(REVISION))
	$(call SIGNOFF_STEP,picture-route REVISION=$(REVISION))
	$(call SIGNOFF_STEP,equivalence-routed REVISION=$(REVISION))
	$(call SIGNOFF_STEP,equivalence-points REVISION=$(REVISION))
	$(MAKE) --no-print-directory handoff REVISION=$(REVISION)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(SIGNOFF_OUT) \
	  || echo "signoff run $(SIGNOFF_CONFIG)" >> $(SIGNOFF_MISSES)
