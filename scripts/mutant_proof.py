#!/usr/bin/env python3
# ============================================================================
# mutant_proof.py : unit miters of srch against its mutants
# ============================================================================

import argparse
import json
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
RTL = ROOT / "rtl"
MACRO = "sky130_sram_2kbyte_1rw1r_32x512_8"
GATE_CELL = "sky130_fd_sc_hd__sdlclkp_4"

# ----------------------------------------------------------------------------
# Cell models for the proof
# ----------------------------------------------------------------------------

# Latch of the kit's clock gate, transparent while CLK is low
GATE_MODEL = f"""
module {GATE_CELL} (input logic CLK, input logic GATE, input logic SCE, output logic GCLK);
  logic enable;
  always_latch if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
"""

# The macro is removed after reading, and its read data becomes an input that
# both copies share. Its own inputs are then compared as outputs of the unit,
# so that the shared data stands only for macros that saw the same accesses.
MACRO_STUB = f"""
module {MACRO} (
  input  logic clk0, input logic csb0, input logic web0, input logic [3:0] wmask0,
  input  logic [8:0] addr0, input logic [31:0] din0, output logic [31:0] dout0,
  input  logic clk1, input logic csb1, input logic [8:0] addr1, output logic [31:0] dout1);
endmodule
"""

# PSC accumulator with its three RAM wrappers, wired as in srch
PSC_STORE = """
module psc_store (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         mf_stb,
  input  logic [24:0]  mf_energy,
  input  logic [16:0]  mf_hc,
  input  logic         smp_restart,
  input  logic         step1_start,
  input  logic         step1_abort,
  input  logic [3:0]   psc_slots,
  input  logic [3:0]   psc_shift,
  input  logic [5:0]   psc_excl,
  output logic         step1_busy,
  output logic         step1_done,
  output logic [95:0]  cand_pos,
  output logic [127:0] cand_val,
  output logic [2:0]   psc_cs,
  output logic         psc_we,
  output logic [3:0]   psc_wmask,
  output logic [8:0]   psc_addr,
  output logic [31:0]  psc_wdata
);
  logic [95:0] psc_rdata;

  srch_psc_acc u_psc_acc (.*);

  WRAPPER0 u_ram_psc0 (.clk, .rst_n, .scan_en, .cs(psc_cs[0]), .we(psc_we), .wmask(psc_wmask),
                       .addr(psc_addr), .wdata(psc_wdata), .rdata(psc_rdata[31:0]));
  srch_sram_512x32 u_ram_psc1 (.clk, .rst_n, .scan_en, .cs(psc_cs[1]), .we(psc_we), .wmask(psc_wmask),
                               .addr(psc_addr), .wdata(psc_wdata), .rdata(psc_rdata[63:32]));
  srch_sram_512x32 u_ram_psc2 (.clk, .rst_n, .scan_en, .cs(psc_cs[2]), .we(psc_we), .wmask(psc_wmask),
                               .addr(psc_addr), .wdata(psc_wdata), .rdata(psc_rdata[95:64]));
endmodule
"""

# ----------------------------------------------------------------------------
# Survivors
# ----------------------------------------------------------------------------

# Each mutant is written back into a copy of the RTL as text edits, each of
# which must match exactly once. A module that only one instance takes mutated
# is copied under the name given by "copy" first.
PROOFS = {
    "rd_reset_sync_stage1": {
        "change": "u_smp_if.u_rd_reset_sync.stage1 is never reset",
        "top": "srch_smp_if",
        "files": ["srch_reset_sync.sv", "srch_sync.sv", "srch_smp_if.sv"],
        "copy": {"srch_reset_sync.sv": ("srch_reset_sync", "srch_reset_sync_mutant")},
        "edits": [
            ("srch_reset_sync.sv.copy",
             """  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end""",
             """  always_ff @(posedge clk) begin
    stage1 <= 1'b1;
  end

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage2 <= 1'b0;
    end else begin
      stage2 <= stage1;
    end
  end"""),
            ("srch_smp_if.sv",
             "  srch_reset_sync u_rd_reset_sync (",
             "  srch_reset_sync_mutant u_rd_reset_sync ("),
        ],
        # The read side's reset reaches the outputs only through the read
        # pointer and the reads, since the stage flops and the time base take
        # rst_n and the write side sees only rd_gray, so these are compared.
        # smp_clk edges at least two clk periods apart are weaker than the
        # specification's 9 MHz against 75 MHz.
        "compare": ["fifo_read", "rd_bin", "rd_gray"],
        "clocks": {"clk": 1, "smp_clk": 2},
        "asynchronous": ["rst_n_pin", "smp_rst_n_pin"],
        "static": ["test_mode"],
    },
    # The inverted match reaches sort_round's multiplexer alone, which then
    # clears it in every state other than PICK and SORT and holds it in PICK.
    "sort_round_pick": {
        "change": "case match for 'PICK: begin' inverted in the logic of u_psc_acc.sort_round",
        "top": "srch_psc_acc",
        "files": ["srch_psc_acc.sv"],
        "edits": [
            ("srch_psc_acc.sv",
             """          WAIT_SLOT: begin
            if (take) begin""",
             """          WAIT_SLOT: begin
            sort_round <= 4'd0;
            if (take) begin"""),
            ("srch_psc_acc.sv",
             """          ACCUMULATE: begin
            if (acc_last) begin""",
             """          ACCUMULATE: begin
            sort_round <= 4'd0;
            if (acc_last) begin"""),
            ("srch_psc_acc.sv",
             """          PICK: begin
            sort_round <= 4'd0;
            if""",
             """          PICK: begin
            if"""),
            ("srch_psc_acc.sv",
             """          default: begin
            state <= IDLE;
          end""",
             """          default: begin
            sort_round <= 4'd0;
            state <= IDLE;
          end"""),
        ],
        "clocks": {"clk": 1},
    },
}

# Direct miters that PDR left undecided within 1,800 s, kept to repeat the
# attempt; the lemmas below settle the same two mutants
OPEN = {
    "psc0_read_after_write": {
        "change": "'~we' stuck at 1 in 'cs & ~we', in the logic of u_ram_psc0.read_pending",
        "top": "psc_store",
        "files": ["srch_clock_gate.sv", "srch_sram_512x32.sv", "srch_psc_acc.sv"],
        "unit": PSC_STORE,
        "copy": {"srch_sram_512x32.sv": ("srch_sram_512x32", "srch_sram_512x32_mutant")},
        "wrapper0": ("srch_sram_512x32", "srch_sram_512x32_mutant"),
        "edits": [
            ("srch_sram_512x32.sv.copy", "      read_pending <= cs & ~we;", "      read_pending <= cs;"),
        ],
        "shared": ["u_ram_psc0.macro_dout", "u_ram_psc1.macro_dout", "u_ram_psc2.macro_dout"],
        "clocks": {"clk": 1},
        "static": ["scan_en"],
        "spacing": {"mf_stb": 4},
    },
    "rpt_kind_reload": {
        "change": "'rpt_index == 5'd0' stuck at 1 as the condition of 'rpt_kind_q <= rpt_kind_sel;'",
        "top": "srch_sched",
        "files": ["srch_clock_gate.sv", "srch_sched.sv"],
        "edits": [
            ("srch_sched.sv",
             """        if (rpt_index == 5'd0) begin
          rpt_kind_q <= rpt_kind_sel;
        end""",
             """        rpt_kind_q <= rpt_kind_sel;"""),
        ],
        # rpt_kind_q is read only through rpt_kind
        "compare": ["rpt_kind", "srch_rpt_valid"],
        "clocks": {"clk": 1},
        "static": ["scan_en"],
        "valid_take": [("srch_rpt_take", "srch_rpt_valid")],
    },
}

# Lemmas on the unmutated unit, from which a mutant's equivalence follows
LEMMAS = {
    # rpt_kind_q is read only while rpt_index is not 0, so with the selection
    # held through each packet a reload on every word loads the same kind.
    "rpt_kind_held": {
        "change": "for mutant 'rpt_index == 5'd0' stuck at 1 (u_sched.rpt_kind_q): the selected "
                  "report kind holds through every packet",
        "top": "srch_sched",
        "files": ["srch_clock_gate.sv", "srch_sched.sv"],
        "edits": [],
        "lemma": {
            "signals": ["rpt_index", "rpt_kind_q", "rpt_kind_sel"],
            "ghost": [],
            "assert": "({rpt_index} == 5'd0) || ({rpt_kind_q} == {rpt_kind_sel})",
        },
        "clocks": {"clk": 1},
        "static": ["scan_en"],
        "valid_take": [("srch_rpt_take", "srch_rpt_valid")],
    },
    # The mutant's PSC0 read register differs only while stale, and the unit
    # takes PSC0's word only in take_accumulate (old_word of a write) and
    # take_pick (load_word), so the mutant's outputs are those of the RTL.
    # mf_stb comes at most once in four cycles, as the sample interface
    # takes samples.
    "psc0_read_before_use": {
        "change": "for mutant '~we' stuck at 1 (u_ram_psc0.read_pending): the peak picker and the "
                  "accumulation take PSC0's read data only after a read",
        "top": "psc_store",
        "files": ["srch_clock_gate.sv", "srch_sram_512x32.sv", "srch_psc_acc.sv"],
        "unit": PSC_STORE,
        "edits": [],
        "shared": ["u_ram_psc0.macro_dout", "u_ram_psc1.macro_dout", "u_ram_psc2.macro_dout"],
        "lemma": {
            "signals": ["u_psc_acc.slot_energy_valid", "u_psc_acc.state", "u_psc_acc.stop",
                        "u_psc_acc.acc_pos", "u_psc_acc.first_slot", "u_psc_acc.pick_read",
                        "u_psc_acc.load_valid", "u_psc_acc.load_pos"],
            # stale: the mutant's read register loaded after a write and not
            # after a read since
            "ghost": [
                "  logic cs_past = 1'b0, we_past = 1'b0, cs_held = 1'b0, we_held = 1'b0, stale = 1'b0;",
                "  always @($global_clock) begin",
                "    cs_past <= {psc_cs}[0];",
                "    we_past <= {psc_we};",
                "    if (clk && !clk_last) begin",
                "      if (scan_en) stale <= 1'b0;",
                "      else if (cs_held) stale <= we_held;",
                "      cs_held <= cs_past;",
                "      we_held <= we_past;",
                "    end",
                "  end",
                "  logic take_accumulate, take_pick;",
                "  assign take_accumulate = {u_psc_acc.slot_energy_valid} && ({u_psc_acc.state} == 3'd2)"
                " && !{u_psc_acc.stop} && {u_psc_acc.acc_pos}[0] && !{u_psc_acc.first_slot}"
                " && ({u_psc_acc.acc_pos}[11:10] == 2'd0) && !{u_psc_acc.pick_read};",
                "  assign take_pick = {u_psc_acc.load_valid} && ({u_psc_acc.load_pos}[11:10] == 2'd0);",
            ],
            "assert": "clk || !stale || !(take_accumulate || take_pick)",
        },
        "clocks": {"clk": 1},
        "static": ["scan_en"],
        "spacing": {"mf_stb": 4},
    },
}

# Mutants that the unit proofs must refute, so that a broken proof shows
NEGATIVE = {
    "psc_state_unreset": {
        "change": "u_psc_acc.state is never reset (step1_done after rst_n in PICK)",
        "top": "srch_psc_acc",
        "files": ["srch_psc_acc.sv"],
        "edits": [
            ("srch_psc_acc.sv",
             """    if (!rst_n) begin
      state      <= IDLE;
      sort_round <= 4'd0;""",
             """    if (!rst_n) begin
      sort_round <= 4'd0;"""),
        ],
        "clocks": {"clk": 1},
    },
}


# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

def write_sources(spec, folder, mutant, rtl=RTL):
    """The unit's RTL, mutated or not, with every module renamed for the copy."""
    suffix = "_gate" if mutant else "_gold"
    texts = {}
    for name in spec["files"]:
        texts[name] = (rtl / name).read_text()
    for name, (module, new_module) in spec.get("copy", {}).items():
        if mutant:
            texts[name + ".copy"] = re.sub(r"\bmodule %s\b" % module, "module %s" % new_module, texts[name])
    if mutant:
        for name, old, new in spec["edits"]:
            count = texts[name].count(old)
            if count != 1:
                sys.exit("mutant_proof: edit of %s matches %d times" % (name, count))
            texts[name] = texts[name].replace(old, new)
    if "unit" in spec:
        wrapper = spec.get("wrapper0", ("srch_sram_512x32", "srch_sram_512x32"))
        texts["unit.sv"] = spec["unit"].replace("WRAPPER0", wrapper[1] if mutant else wrapper[0])
    texts["cells.sv"] = GATE_MODEL
    texts["macro.sv"] = MACRO_STUB

    modules = set()
    for text in texts.values():
        modules.update(re.findall(r"^\s*module\s+(\w+)", text, re.M))
    paths = []
    for name, text in texts.items():
        for module in modules:
            text = re.sub(r"\b%s\b" % module, module + suffix, text)
        if name.endswith(".copy"):
            name = spec["copy"][name[:-5]][1] + ".sv"
        path = folder / (suffix[1:] + "_" + name)
        path.write_text(text)
        paths.append(path)
    return paths


# ----------------------------------------------------------------------------
# Miter and its environment
# ----------------------------------------------------------------------------

def yosys_miter(spec, folder, gold, gate):
    top = spec["top"]
    shared = " ".join("w:%s" % name for name in spec.get("shared", []))
    lines = []
    for label, paths in (("gold", gold), ("gate", gate)):
        macro = [p for p in paths if p.name.endswith("_macro.sv")]
        rtl = [p for p in paths if p not in macro]
        lines += [
            "read_verilog -sv -lib %s" % " ".join(str(p) for p in macro),
            "read_slang --top %s_%s --ignore-assertions %s" % (top, label, " ".join(str(p) for p in rtl)),
            "hierarchy -top %s_%s" % (top, label),
            "proc",
            "flatten",
            "memory -nomap",
            "memory_map",
            "rename %s_%s %s" % (top, label, label),
        ]
        if shared:
            lines.append("expose -input %s/%s" % (label, shared))
        lines.append("delete %s/t:%s_%s" % (label, MACRO, label))
        if "compare" in spec:
            lines.append("delete -output %s" % label)
            lines.append("expose %s/%s" % (label, " ".join("w:%s" % name for name in spec["compare"])))
        if "lemma" in spec:
            lines.append("expose %s/%s" % (label, " ".join("w:%s" % name for name in spec["lemma"]["signals"])))
        lines += ["opt_clean", "design -stash %s" % label]
    lines += [
        "design -copy-from gold -as gold gold",
        "design -copy-from gate -as gate gate",
        "setundef -zero -init -undriven",
        "miter -equiv -flatten %s-make_outputs -ignore_gold_x gold gate miter" % ("" if "lemma" in spec else "-make_assert "),
        "hierarchy -top miter",
        "write_rtlil %s" % (folder / "miter.il"),
        "write_json %s" % (folder / "miter.json"),
    ]
    script = folder / "miter.ys"
    script.write_text("\n".join(lines) + "\n")
    run = subprocess.run(["yosys", "-q", "-l", str(folder / "miter.log"), "-s", str(script)],
                         capture_output=True, text=True)
    if run.returncode != 0:
        sys.exit("mutant_proof: yosys failed on the miter, see %s" % (folder / "miter.log"))


def environment(spec, folder):
    """Wrapper that drives the miter, with the clocks and the stated assumptions.

    clk toggles on every step, so that a clk cycle is two steps. Inputs other
    than clocks and asynchronous resets change only while clk is low, so that
    each is one value a cycle.
    """
    ports = json.loads((folder / "miter.json").read_text())["modules"]["miter"]["ports"]
    inputs = {name[3:]: len(p["bits"]) for name, p in ports.items() if p["direction"] == "input"}
    clocks = spec["clocks"]
    free = set(clocks) | set(spec.get("asynchronous", []))
    static = set(spec.get("static", []))
    decls, connects, body = [], [], []
    body.append("  logic started = 1'b0;")
    body.append("  always @($global_clock) started <= 1'b1;")
    for name, width in inputs.items():
        wire = name.replace(".", "__")
        decls.append("  (* keep *) logic [%d:0] %s;" % (width - 1, wire))
        decls.append("  assign %s = %s;" % (wire, "$anyconst" if name in static else "$anyseq"))
        connects.append("    .\\in_%s (%s)" % (name, wire))
        if name not in free and name not in static:
            body.append("  logic [%d:0] %s_last = '0;" % (width - 1, wire))
            body.append("  always @($global_clock) %s_last <= %s;" % (wire, wire))
            body.append("  always @* if (started && clk) assume (%s == %s_last);" % (wire, wire))

    # clocks
    for clock, ratio in clocks.items():
        body.append("  logic %s_last = 1'b0;" % clock)
        body.append("  always @($global_clock) %s_last <= %s;" % (clock, clock))
        if ratio == 1:
            body.append("  always @* if (started) assume (%s != %s_last);" % (clock, clock))
        else:
            # rising edges at least ratio clk periods apart, counted in steps
            # by a counter that stops at the bound
            steps = 2 * ratio
            width = steps.bit_length()
            body.append("  logic [%d:0] %s_since = %d'd%d;" % (width - 1, clock, width, steps))
            body.append("  always @($global_clock) %s_since <= (%s && !%s_last) ? %d'd1 : "
                        "((%s_since == %d'd%d) ? %s_since : %s_since + %d'd1);"
                        % (clock, clock, clock, width, clock, width, steps, clock, clock, width))
            body.append("  always @* if (started && %s && !%s_last) assume (%s_since == %d'd%d);"
                        % (clock, clock, clock, width, steps))

    # strobes high in at most one clk cycle of every given number
    for strobe, cycles in spec.get("spacing", {}).items():
        body.append("  logic [7:0] %s_gap = 8'd255;" % strobe)
        body.append("  always @($global_clock) if (clk && !clk_last)")
        body.append("    %s_gap <= %s ? 8'd0 : ((%s_gap == 8'd255) ? 8'd255 : %s_gap + 8'd1);" % ((strobe,) * 4))
        body.append("  always @* if (started && clk && !clk_last && %s) assume (%s_gap >= 8'd%d);"
                    % (strobe, strobe, cycles - 1))

    # a word is taken only while the unmutated copy offers it
    for take, valid in spec.get("valid_take", []):
        decls.append("  logic gold_%s;" % valid)
        connects.append("    .gold_%s (gold_%s)" % (valid, valid))
        body.append("  always @* assume (!%s || gold_%s);" % (take, valid))

    # a lemma on the unmutated copy, over its own signals in braces
    if "lemma" in spec:
        outputs = {name[5:]: len(p["bits"]) for name, p in ports.items()
                   if p["direction"] == "output" and name.startswith("gold_")}
        used = set(re.findall(r"\{([\w.]+)\}", " ".join(spec["lemma"]["ghost"] + [spec["lemma"]["assert"]])))
        for name in sorted(used):
            wire = "g_" + name.replace(".", "__")
            decls.append("  logic [%d:0] %s;" % (outputs[name] - 1, wire))
            connects.append("    .\\gold_%s (%s)" % (name, wire))
        def place(text):
            return re.sub(r"\{([\w.]+)\}", lambda m: "g_" + m.group(1).replace(".", "__"), text)
        body += [place(line) for line in spec["lemma"]["ghost"]]
        body.append("  always @* if (started) assert (%s);" % place(spec["lemma"]["assert"]))

    text = ["`default_nettype none", "module top;"] + decls + body + ["  miter u_miter ("] + [",\n".join(connects)] + ["  );", "endmodule"]
    (folder / "top.sv").write_text("\n".join(text) + "\n")


MODEL_SCRIPT = """read_rtlil miter.il
read -formal top.sv
prep -top top
flatten
scc -select; simplemap; select -clear
memory_nordff
clk2fflogic
opt_clean
formalff -setundef -clk2ff -ff2anyinit
chformal -live -fair -cover -remove
setundef -undriven -anyseq
opt -fast
formalff -assume
setundef -undriven -anyseq
setattr -unset keep
delete -output
opt -full
techmap
opt -fast
memory_map -formal
formalff -clk2ff -ff2anyinit
simplemap
dffunmap
setundef -zero
aigmap
opt_clean
stat
write_aiger -I -B -zinit -no-startoffset model.aig
"""


def registers_without_start(log):
    """Registers that the model leaves without an initial value, from its stat."""
    counts = re.findall(r"^\s+(\d+)\s+\$anyinit\s*$", log, re.M)
    return int(counts[-1]) if counts else 0


def prove(name, spec, folder, timeout):
    """Signal correspondence, then PDR on what is left; the verdict and its line."""
    (folder / "model.ys").write_text(MODEL_SCRIPT)
    run = subprocess.run(["yosys", "-q", "-l", "model.log", "-s", "model.ys"], cwd=folder,
                         capture_output=True, text=True)
    if run.returncode != 0 or not (folder / "model.aig").exists():
        return "ERROR", "yosys could not write the model (model.log)"
    # A register left without a start value widens the behaviours that the
    # proof covers, so it can give a false failure but never a false pass. Its
    # count is reported with the verdict.
    unset = registers_without_start((folder / "model.log").read_text())
    note = "; %d registers start free" % unset if unset else ""

    # The folded output is the miter's trigger under the assumptions so far.
    command = ("read_aiger model.aig; fold; strash; print_stats; scorr; print_stats; "
               "write_aiger reduced.aig; pdr -T %d" % timeout)
    try:
        run = subprocess.run(["yosys-abc", "-c", command], cwd=folder, capture_output=True, text=True,
                             timeout=timeout + 600)
    except subprocess.TimeoutExpired:
        return "TIMEOUT", "abc ran past %d s" % (timeout + 600)
    log = run.stdout + run.stderr
    (folder / "abc.log").write_text(log)
    reduced = folder / "reduced.aig"
    if run.returncode != 0 or not reduced.exists():
        return "ERROR", "abc stopped (abc.log)"

    header = reduced.read_bytes().split(b"\n", 2)
    fields = header[0].split()
    if fields[3] == b"0" and fields[5] == b"0" and header[1].strip() in (b"0", b"1"):
        if header[1].strip() == b"0":
            return "PASS", "signal correspondence leaves the trigger constant 0" + note
        return "FAIL", "signal correspondence leaves the trigger constant 1" + note
    for line in log.splitlines():
        if "was asserted in frame" in line:
            return "FAIL", line.strip() + note
        if line.startswith("Property proved"):
            return "PASS", "PDR: " + line.strip() + note
    undecided = next((l.strip() for l in log.splitlines() if "UNDECIDED" in l), "no verdict in abc.log")
    return "UNDECIDED", undecided + note


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("names", nargs="*")
    parser.add_argument("--rtl", type=pathlib.Path, default=RTL, help="RTL folder, such as the patched copy's")
    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "build" / "mutant_proof")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--negative", action="store_true", help="the mutants that a proof must refute")
    parser.add_argument("--open", action="store_true", help="the direct miters left undecided")
    args = parser.parse_args()

    table = NEGATIVE if args.negative else OPEN if args.open else dict(PROOFS, **LEMMAS)
    names = args.names or list(table)
    failed = 0
    for name in names:
        spec = table[name]
        folder = args.out / name
        shutil.rmtree(folder, ignore_errors=True)
        folder.mkdir(parents=True)
        gold = write_sources(spec, folder, False, args.rtl)
        gate = write_sources(spec, folder, True, args.rtl)
        yosys_miter(spec, folder, gold, gate)
        environment(spec, folder)
        status, reason = prove(name, spec, folder, args.timeout)
        wanted = "FAIL" if args.negative else "PASS"
        print("%-9s %-22s %s: %s" % (status, name, spec["top"], reason))
        failed += status != wanted
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
