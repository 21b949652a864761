#!/usr/bin/env python3
# ============================================================================
# assertion_fails.py : each RTL assertion failing on a broken copy
# ============================================================================

import argparse
import concurrent.futures
import json
import os
import pathlib
import re
import shlex
import shutil
import signal
import subprocess
import sys
import time

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

# One edit per concurrent assertion: a text of the RTL that must occur exactly
# once, its replacement, and the bench case in which the changed design breaks
# the assertion's rule.
EDITS = {
    "load_outside_drain": {
        "file": "srch_energy.sv",
        "old": "if (symbol_wait) begin",
        "new": "if (chip_sym_last) begin",
        "case": "workload",
        "change": "drain starts on the symbol's last chip, one cycle early",
    },
    "drain_before_symbol": {
        "file": "srch_energy.sv",
        "old": "logic [6:0] drain_count;",
        "new": "logic [3:0] drain_count;",
        "case": "workload",
        "change": "drain counter of 4 bits never reaches 31, so the drain never ends",
    },
    "results_before_pass": {
        "file": "srch_energy.sv",
        "old": "          deciding <= 1'b0;",
        "new": "          deciding <= 1'b1;",
        "case": "workload",
        "change": "deciding stuck at 1 after the first decision",
    },
    "one_dwell_at_a_time": {
        "file": "srch_metrics.sv",
        "old": "if (ver_done && !ctx_kind) begin",
        "new": "if (ver_done && ctx_kind) begin",
        "case": "workload",
        "change": "lost inversion: a verification never leaves WAIT_RESULT",
    },
    "next_load_within_8": {
        "file": "srch_sched.sv",
        "old": "pass_last      <= ~shadow_kind | (PATH_PASSES == 1);",
        "new": "pass_last      <= shadow_kind | (PATH_PASSES == 1);",
        "case": "workload",
        "change": "lost inversion: a verification's pass is not its last, so dwell_active stays set",
    },
    "queue_no_overflow": {
        "file": "srch_sched.sv",
        "old": "assign job_space        = (queue_count != 4'd8);",
        "new": "assign job_space        = (queue_count <= 4'd8);",
        "case": "window",
        "change": "job_space tested with <= 8, so a full queue still takes a host job",
    },
    "queue_no_underflow": {
        "file": "srch_sched.sv",
        "old": "assign queue_pop = (shadow_state == P_IDLE) & ~more_passes & (queue_count != 4'd0) & buffer_ready & ~flush;",
        "new": "assign queue_pop = (shadow_state == P_IDLE) & ~more_passes & buffer_ready & ~flush;",
        "case": "workload",
        "change": "queue_pop without its queue_count != 0 term",
    },
    "auto_no_overflow": {
        "file": "srch_sched.sv",
        "old": "assign auto_result   = res_valid & res_auto & round_collect;",
        "new": "assign auto_result   = res_auto & round_collect;",
        "case": "search",
        "change": "auto_result without res_valid, so a held result requests a path every cycle",
    },
    "states_held": {
        "file": "srch_sched.sv",
        "old": "assign queue_pop = (shadow_state == P_IDLE) & ~more_passes & (queue_count != 4'd0) & buffer_ready & ~flush;",
        "new": "assign queue_pop = (shadow_state == P_IDLE) & (queue_count != 4'd0) & buffer_ready & ~flush;",
        "case": "workload",
        "change": "queue_pop without ~more_passes, so the next job is prepared between passes",
    },
    "flight_no_overflow": {
        "file": "srch_sched.sv",
        "old": "flight_count <= flight_count + 3'(load_dwell) - 3'(flight_pop);",
        "new": "flight_count <= flight_count + 3'(load_dwell);",
        "case": "workload",
        "change": "flight_count never counts a finished report down",
    },
    "credit_reserved": {
        "file": "srch_sched.sv",
        "old": "assign credit_take = (shadow_state == P_CREDIT) & credit_avail & ~flush;",
        "new": "assign credit_take = (shadow_state == P_CREDIT) & ~flush;",
        "case": "workload",
        "change": "credit_take without credit_avail",
    },
    "alloc_in_range": {
        "file": "srch_sched.sv",
        "old": "credit_release <= flush & (shadow_state == P_READY);",
        "new": "credit_release <= flush;",
        "case": "config",
        "change": "every flush releases a report's space, reserved or not",
    },
    "pass_sample_in_range": {
        "file": "srch_sched.sv",
        "old": "pass_sample    <= {3'd0, shadow_first};",
        "new": "pass_sample    <= {3'd2, shadow_first};",
        "case": "workload",
        "change": "bit 10 of the first pass's sample stuck at 1",
    },
    "start_when_idle": {
        "file": "srch_sched.sv",
        "old": "assign load_pass       = ~pass_running & ~pass_busy & ~pass_start & more_passes;",
        "new": "assign load_pass       = ~pass_running & ~pass_busy & more_passes;",
        "case": "workload",
        "change": "load_pass without ~pass_start, so a pass loads again in its start cycle",
    },
    "capture_apart": {
        "file": "srch_sched.sv",
        "old": "assign buffer_ready = cap_valid & ~cap_running & ~cap_start;",
        "new": "assign buffer_ready = cap_valid | cap_running;",
        "case": "search",
        "change": "the buffer counts as ready while a capture runs, so queued jobs run during it",
    },
    "host_capture_at_b": {
        "file": "srch_sched.sv",
        "old": "cfg_cap_before <= (cmd_timing == 17'd0) ? (FRAME_LEN - 17'd1) : (cmd_timing - 17'd1);",
        "new": "cfg_cap_before <= cmd_timing;",
        "case": "workload",
        "change": "a host capture arms on sample B, so it starts with sample B + 1",
    },
    "load_between_chips": {
        "file": "srch_buf.sv",
        "old": "chip_pass_last <= chip_next && (chip_index == LAST_CHIP);",
        "new": "chip_pass_last <= chip_next && (chip_index == LAST_CHIP - 11'd2);",
        "case": "workload",
        "change": "chip_pass_last two chips early, so the next pass loads while chips run",
    },
    "no_accept_when_full": {
        "file": "srch_cfg_rx.sv",
        "old": "s_axis_tready <= room_next & (peek ? peek_ok : blind_ok);",
        "new": "s_axis_tready <= peek | (room_next & blind_ok);",
        "case": "backpressure",
        "change": "a refused word is taken whatever its end and the room in the input buffer",
    },
    "ready_with_room": {
        "file": "srch_cfg_rx.sv",
        "old": "s_axis_tready <= room_next & (peek ? peek_ok : blind_ok);",
        "new": "s_axis_tready <= peek | blind_ok;",
        "case": "backpressure",
        "change": "s_axis_tready without room_next, and a refused word taken whatever its end",
    },
    "parser_never_waits": {
        "file": "srch_cfg_rx.sv",
        "old": "blocked[C_READ]    = (reports_owed != 4'd0);",
        "new": "blocked[C_READ]    = 1'b0;",
        "case": "backpressure",
        "change": "a READ's last word accepted while a response waits, so it waits at the parser",
    },
    "slice_no_overflow": {
        "file": "srch_rpt_tx.sv",
        "old": "assign word_move     = ~skid_valid & word_ready;",
        "new": "assign word_move     = word_ready;",
        "case": "backpressure",
        "change": "a word leaves its source while the skid register is full",
    },
    "held_word_stable": {
        "file": "srch_rpt_tx.sv",
        "old": "assign out_free = ~m_axis_tvalid | m_axis_tready;",
        "new": "assign out_free = 1'b1;",
        "case": "backpressure",
        "change": "the output register loads while its word is held",
    },
    "fifo_no_overflow": {
        "file": "srch_rpt_tx.sv",
        "old": "credit_avail <= (fifo_alloc_next <= 5'd8);",
        "new": "credit_avail <= (fifo_alloc_next <= 5'd16);",
        "case": "backpressure",
        "change": "credit up to the FIFO's depth, with no room left for the report",
    },
    "fifo_write_reserved": {
        "file": "srch_rpt_tx.sv",
        "old": "(credit_take ? 5'd8 : 5'd0)",
        "new": "(credit_take ? 5'd7 : 5'd0)",
        "case": "workload",
        "change": "a report of eight words reserved as seven",
    },
    "deselect_after_access": {
        "file": "srch_sram_512x32.sv",
        "old": "deselect_pending <= cs;",
        "new": "deselect_pending <= 1'b0;",
        "case": "workload",
        "change": "deselect_pending stuck at 0",
    },
}

# The final revision's report FIFO holds 18 words and reserves nine for a
# path report, so its two FIFO edits follow that logic.
FINAL_EDITS = dict(EDITS)
FINAL_EDITS["fifo_no_overflow"] = {
    "file": "srch_rpt_tx.sv",
    "old": "credit_avail <= (fifo_alloc_next <= 5'(FIFO_DEPTH) - LONG_WORDS);",
    "new": "credit_avail <= (fifo_alloc_next <= 5'(FIFO_DEPTH));",
    "case": "backpressure",
    "change": "credit up to the FIFO's depth, with no room left for the report",
}
FINAL_EDITS["fifo_write_reserved"] = {
    "file": "srch_rpt_tx.sv",
    "old": "LONG_WORDS  = 5'd9;",
    "new": "LONG_WORDS  = 5'd8;",
    "case": "workload",
    "change": "a path report of nine words reserved as eight",
}

# Edits that must not pass: one changes nothing, the other breaks the design
# without breaking load_between_chips, since a pass that ends one chip early
# loads the next only after the last chip.
NEGATIVE = {
    "deselect_after_access": {
        "file": "srch_sram_512x32.sv",
        "old": "deselect_pending <= cs;",
        "new": "deselect_pending <= cs & 1'b1;",
        "case": "workload",
        "change": "cs & 1'b1 in place of cs, the same logic",
    },
    "load_between_chips": {
        "file": "srch_buf.sv",
        "old": "chip_pass_last <= chip_next && (chip_index == LAST_CHIP);",
        "new": "chip_pass_last <= chip_next && (chip_index == LAST_CHIP - 11'd1);",
        "case": "workload",
        "change": "chip_pass_last one chip early",
    },
}

# ----------------------------------------------------------------------------
# Scratch copies
# ----------------------------------------------------------------------------


def assertions_in(rtl):
    """Labels of the concurrent assertions in an RTL folder."""
    names = []
    for path in sorted(rtl.glob("*.sv")):
        names += re.findall(r"^\s*(\w+)\s*:\s*assert\s+property\b", path.read_text(), re.M)
    return names


def make_copy(tree, folder, edit):
    """Copy of the RTL and design.json with the edit applied; an error text or None."""
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    shutil.copytree(tree / "rtl", folder / "rtl")
    shutil.copy(tree / "design.json", folder / "design.json")
    (folder / "tests").symlink_to((tree / "tests").resolve())
    if edit:
        path = folder / "rtl" / edit["file"]
        if not path.exists():
            return "no file rtl/%s" % edit["file"]
        text = path.read_text()
        count = text.count(edit["old"])
        if count != 1:
            return "edit text found %d times in rtl/%s" % (count, edit["file"])
        path.write_text(text.replace(edit["old"], edit["new"]))
    return None


def write_file_list(tree, folder, models):
    design = json.loads((folder / "design.json").read_text())
    lines = [str((tree / name).resolve()) for name in design["bench"]["files"]]
    lines += [str(folder / name) for name in design["files"]]
    lines += [str(pathlib.Path(line).resolve()) if pathlib.Path(line).is_file() else line for line in models]
    path = folder / "files.f"
    path.write_text("\n".join(lines) + "\n")
    return path


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------


def command_for(template, files, case):
    words = shlex.split(template)
    return [word.replace("@files@", str(files)).replace("@case@", case) for word in words]


def simulate(template, folder, case, timeout):
    """Exit code (None on a time-out), log text and seconds of one case."""
    log = folder / ("%s.log" % case)
    start = time.time()
    with open(log, "w") as out:
        try:
            process = subprocess.Popen(command_for(template, folder / "files.f", case), cwd=folder,
                                       stdout=out, stderr=subprocess.STDOUT, start_new_session=True)
        except OSError as error:
            text = "assertion_fails: the command did not start: %s\n" % error
            out.write(text)
            return 127, text, time.time() - start
        try:
            code = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            code = None
    return code, log.read_text(errors="replace"), time.time() - start


def failed_assertions(text, pattern):
    """Labels of the failed assertions in a log, in the order of their first failure."""
    names = []
    for scope in re.findall(pattern, text):
        name = scope.rsplit(".", 1)[-1]
        if name not in names:
            names.append(name)
    return names


def bench_line(text):
    lines = [line for line in text.splitlines() if line.startswith("BENCH ")]
    if not lines:
        return "no bench verdict"
    line = lines[-1]
    return line.split(", first:")[0]


def describe(code, text, pattern, timeout):
    if code is None:
        return "timed out after %d s" % timeout
    failed = failed_assertions(text, pattern)
    said = "failed: %s" % ", ".join(failed) if failed else "no assertion failed"
    return "exit %d, %s, %s" % (code, said, bench_line(text))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--revision", choices=["base", "final"], default="base")
    parser.add_argument("--tree", type=pathlib.Path, required=True, help="root of rtl/, tb/, tests/ and design.json")
    parser.add_argument("--run", required=True, help="simulator command with @files@ and @case@ in it")
    parser.add_argument("--failed", required=True, help="pattern of a failed assertion in the log, group 1 its scope")
    parser.add_argument("--models", nargs="*", default=[], help="file list lines after the RTL")
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=600, help="seconds of one simulation")
    parser.add_argument("--negative", action="store_true", help="edits that must not pass")
    parser.add_argument("--survey", action="store_true", help="each edit on every case of the bench")
    args = parser.parse_args()

    if "@files@" not in args.run or "@case@" not in args.run:
        print("assertion_fails: the command must hold @files@ and @case@")
        return 2
    pattern = re.compile(args.failed)
    if pattern.groups != 1:
        print("assertion_fails: the failure pattern must have one group")
        return 2
    tree = args.tree.resolve()
    table = NEGATIVE if args.negative else FINAL_EDITS if args.revision == "final" else EDITS
    args.out.mkdir(parents=True, exist_ok=True)
    out = args.out.resolve()
    lines = []
    failures = 0
    caught_count = 0
    control_count = 0

    # every assertion of the RTL needs an edit, and every edit its assertion
    present = assertions_in(tree / "rtl")
    if not args.negative:
        for name in present:
            if name not in table:
                lines.append("FAIL  %-22s no edit is listed for it" % name)
                failures += 1
    items = []
    for name, edit in table.items():
        if name not in present:
            lines.append("FAIL  %-22s no such assertion in %s" % (name, tree / "rtl"))
            failures += 1
            continue
        folder = out / name
        error = make_copy(tree, folder, edit)
        if error:
            lines.append("FAIL  %-22s %-13s %s" % (name, edit["case"], error))
            failures += 1
            continue
        write_file_list(tree, folder, args.models)
        items.append((name, edit, folder))

    # the unedited copy on the same cases
    control = out / "control"
    make_copy(tree, control, None)
    write_file_list(tree, control, args.models)
    if args.survey:
        bench = json.loads((tree / "design.json").read_text())["bench"]["plusargs"]
        cases = [word.split("=", 1)[1] for word in bench if word.startswith("+test=")]
    else:
        cases = sorted({edit["case"] for _, edit, _ in items})

    jobs = max(1, min(args.jobs, 4))
    start = time.time()
    with concurrent.futures.ThreadPoolExecutor(jobs) as pool:
        control_runs = {case: pool.submit(simulate, args.run, control, case, args.timeout) for case in cases}
        item_runs = {(name, case): pool.submit(simulate, args.run, folder, case, args.timeout)
                     for name, edit, folder in items for case in (cases if args.survey else [edit["case"]])}

        for name, edit, _ in items:
            if args.survey:
                caught_in = []
                for case in cases:
                    code, text, _ = item_runs[name, case].result()
                    if code not in (None, 0) and name in failed_assertions(text, pattern):
                        caught_in.append(case)
                caught = edit["case"] in caught_in
                failures += not caught
                caught_count += caught
                lines.append("%s  %-22s %-13s caught in %d of %d cases: %s" % (
                    "PASS" if caught else "FAIL", name, edit["case"], len(caught_in), len(cases),
                    " ".join(caught_in) or "none"))
                continue

            code, text, seconds = item_runs[name, edit["case"]].result()
            caught = code not in (None, 0) and name in failed_assertions(text, pattern)
            failures += not caught
            caught_count += caught
            lines.append("%s  %-22s %-13s %5.1f s  %s (%s): %s" % (
                "PASS" if caught else "FAIL", name, edit["case"], seconds, edit["change"], edit["file"],
                describe(code, text, pattern, args.timeout)))

        for case in cases:
            code, text, seconds = control_runs[case].result()
            passed = code == 0 and bench_line(text) == "BENCH PASS" and not failed_assertions(text, pattern)
            failures += not passed
            control_count += passed
            lines.append("%s  %-22s %-13s %5.1f s  unedited RTL: %s" % (
                "PASS" if passed else "FAIL", "control", case, seconds,
                describe(code, text, pattern, args.timeout)))

    verdict = "FAIL" if failures else "PASS"
    lines.append("ASSERTION FAILS %s: %d of %d edits caught by their own assertion, unedited RTL passed "
                 "%d of %d cases, %s revision, %.0f s" % (verdict, caught_count, len(table), control_count,
                                                         len(cases), args.revision, time.time() - start))
    (out / "report.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
