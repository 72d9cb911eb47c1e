#!/usr/bin/env python3
"""Plant drawn faults in copies of the tree and run the checks that must catch them."""

import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from draw_faults import fault_class, read_table  # noqa: E402

# checks of an RTL row, by file. The cases are short top-level cases of the
# units in the file, run in the view that holds the drawn line.
SMOKE = ["trib_amp_nominal", "tenG_amp_plus20"]
RTL_CHECKS = {
    "rtl/lane_rx.sv": ["stalls_skew", "lane_lock_loss", "rx-test"],
    "rtl/port_align.sv": ["stalls_skew", "lane_lock_loss", "fas_errors", "slip_odu2", "rx-test"],
    "rtl/port_rx.sv": ["stalls_skew", "rx_reset_running", "slip_odu2", "rx-test"],
    "rtl/clk_monitor.sv": ["clock_stop_restart", "clock_offsets_no_false_loss", "rx-test"],
    "rtl/rst_ctrl.sv": ["core_reset_running", "tx_reset_running", "rx_reset_running", "rx-test"],
    "rtl/jc_engine.sv": ["dense_trib_amp", "jc_one_copy", "tenG_amp_plus20", "unit-test", "demap-test"],
    "rtl/port_oh.sv": ["dense_trib_amp", "tenG_amp_plus20", "mfas_errors_dense", "tenG_bmp_late", "demap-test"],
    "rtl/chan_demap.sv": ["dense_trib_amp", "trib_bmp", "slip_odtu", "demap-test"],
    "rtl/port_stripe.sv": ["tenG_amp_plus20", "tenG_bmp", "demap-test"],
    "rtl/chan_buffer.sv": ["trib_amp_nominal", "clock_stop_restart", "tenG_amp_plus20", "unit-test", "buffer-test"],
    "rtl/dpll.sv": ["trib_amp_nominal", "tenG_amp_plus20", "unit-test", "buffer-test"],
    "rtl/lane_tx.sv": ["trib_amp_nominal", "tenG_amp_plus20", "tx_reset_running", "buffer-test"],
    "rtl/port_tx.sv": ["trib_amp_nominal", "tenG_amp_plus20", "tx_reset_running", "buffer-test"],
    "rtl/core_regs.sv": ["trib_amp_nominal", "config_write_no_change", "bmp_change_running", "regs-test"],
    "rtl/otn_core.sv": SMOKE + ["core_reset_running", "clock_stop_restart", "slip_odu2", "hist_not_in_run"],
    "rtl/otn_pkg.sv": SMOKE + ["trib_bmp"],
    "rtl/chan_history.sv": ["hist_corners_dense", "hist_limits", "slip_count_clear", "hist-test"],
    "rtl/sdram_ctrl.sv": ["trib_amp_nominal", "sdram-test", "sdram-unit-test"],
    "rtl/trace_ctrl.sv": ["trib_amp_nominal", "slip_odtu", "hist_limits", "trace_lost_records", "trace_core_reset_held_read",
                          "trace-test", "trace-smoke"],
    "rtl/trace_raw.sv": ["trib_amp_nominal", "trace-test", "trace-smoke"],
    "rtl/trace_store.sv": ["trib_amp_nominal", "trace-test", "trace-smoke"],
    "rtl/trace_top.sv": ["trib_amp_nominal", "slip_raw_capture", "trace-test", "trace-smoke"],
}
MGMT_FILES = ["eth_rx", "eth_tx", "mdio_master", "mgmt_engine", "mgmt_reset", "mgmt_top", "mgmt_trace", "reg_bridge"]
RTL_CHECKS.update({f"rtl/{name}.sv": ["trib_amp_nominal", "mgmt-test"] for name in MGMT_FILES})
PRIMS_CHECKS = SMOKE + ["rx_reset_running", "tx_reset_running"]
UNIT_TARGETS = {"rx-test", "regs-test", "demap-test", "buffer-test", "unit-test", "sdram-test", "sdram-unit-test",
                "trace-test", "trace-smoke", "mgmt-test", "hist-test"}

CASE_TIMEOUT = 120
UNIT_TIMEOUT = 900
SYNTH_TIMEOUT = 1800


# lint runs last, after the checks of behavior
def rtl_checks(path):
    if path in RTL_CHECKS:
        return RTL_CHECKS[path] + ["lint"]
    if path.startswith("rtl/prims/"):
        return PRIMS_CHECKS + ["lint"]
    return SMOKE + ["core_reset_running", "lint"]


def line_view(lines, index):
    # the view whose preprocessor branch holds the line
    stack = []
    for line in lines[:index]:
        text = line.strip()
        if match := re.match(r"`(ifdef|ifndef)\s+(\w+)", text):
            stack.append([match.group(2), match.group(1) == "ifdef"])
        elif text.startswith("`else") and stack:
            stack[-1][1] = not stack[-1][1]
        elif text.startswith("`endif") and stack:
            stack.pop()
    for name, taken in stack:
        if name == "FPGA_VIEW":
            return "fpga" if taken else "silicon"
    return "silicon"


def run(command, cwd, log, timeout):
    start = time.time()
    with open(log, "w") as handle:
        try:
            status = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            status = "timeout"
    return status, open(log, errors="replace").read(), time.time() - start


def first_line(text, pattern):
    match = re.search(pattern, text, re.M)
    return match.group(0).strip()[:160] if match else ""


def locate(lines, row):
    """Line number of the drawn text: its own line, else the nearest line that reads the same."""
    number = int(row["line"])
    if 0 < number <= len(lines) and lines[number - 1] == row["original"]:
        return number
    found = [index + 1 for index, line in enumerate(lines) if line == row["original"]]
    return min(found, key=lambda candidate: abs(candidate - number)) if found else None


def check_table(rows, root):
    """Every row must still apply to the tree: its file exists and holds the drawn line."""
    problems = []
    for row in rows:
        path = os.path.join(root, row["file"])
        if not os.path.exists(path):
            problems.append(f"{row['id']}: {row['file']} is missing")
            continue
        if fault_class(row["file"]) == "rtl" and row["file"] not in RTL_CHECKS and "/prims/" not in row["file"]:
            problems.append(f"{row['id']}: {row['file']} has no checks")
        lines = open(path, encoding="utf-8").read().split("\n")
        if locate(lines, row) is None:
            problems.append(f"{row['id']}: no line of {row['file']} matches the drawn text")
    for problem in problems:
        print(f"run_drawn: FAIL {problem}")
    if problems:
        return 1
    print(f"run_drawn: table check: {len(rows)} rows, the drawn line of each found in its file")
    return 0


class Row:
    def __init__(self, row, args):
        self.row, self.args = row, args
        self.kind = fault_class(row["file"])
        self.dir = os.path.join(args.out, row["id"])
        self.tree = os.path.join(self.dir, "tree")
        self.checks = []
        self.status, self.detail, self.where = None, "", ""

    def log(self, name):
        return os.path.join(self.dir, re.sub(r"[^\w.-]", "_", name) + ".log")

    def make(self, *targets, timeout=UNIT_TIMEOUT, name=None):
        command = ["make", "--no-print-directory", "BUILD=build", f"PYTHON={sys.executable}",
                   f"TB_TIMEOUT={CASE_TIMEOUT}"] + list(targets)
        return run(command, self.tree, self.log(name or targets[-1]), timeout)

    def plant(self):
        shutil.rmtree(self.dir, ignore_errors=True)
        shutil.copytree(self.args.root, self.tree, symlinks=True,
                        ignore=lambda folder, names: [n for n in names if n in (".git",) or
                                                      (os.path.samefile(folder, self.args.root) and n == "build")])
        path = os.path.join(self.tree, self.row["file"])
        if not os.path.exists(path):
            return f"{self.row['file']} is missing"
        lines = open(path, encoding="utf-8").read().split("\n")
        number = locate(lines, self.row)
        if number is None:
            return "no line of the file matches the drawn text"
        if number != int(self.row["line"]):
            self.where = f"line moved to {number}"
        lines[number - 1] = self.row["edited"]
        with open(path, "w", encoding="utf-8") as handle:
            handle.write("\n".join(lines))
        self.view = line_view(lines, number - 1)
        return None

    def record(self, name, outcome, detail, seconds):
        self.checks.append((name, outcome, detail, seconds))
        return outcome

    # one check, giving pass, caught or error
    def check(self, name):
        if self.kind == "flow" and name in ("pins", "clocks", "pack"):
            # the fault may sit in the recipe itself, so the copy runs its own target
            target = {"pins": "pins-check", "clocks": "clocks-check", "pack": "pack"}[name]
            status, text, seconds = self.make(target, timeout=SYNTH_TIMEOUT)
            if status == 0:
                return self.record(name, "pass", "", seconds)
            return self.record(name, "caught", first_line(text, r"^(check_\w+: [^\n]*FAIL|check_\w+: |.*[Ee]rror|ERROR)[^\n]*")
                               or f"exit {status}", seconds)

        if name == "lint":
            status, text, seconds = self.make("lint")
            if status == 0:
                return self.record(name, "pass", "", seconds)
            return self.record(name, "caught", first_line(text, r"^%(Warning|Error)[^\n]*"), seconds)

        if name in UNIT_TARGETS:
            status, text, seconds = self.make(name)
            if status == 0:
                return self.record(name, "pass", "", seconds)
            detail = first_line(text, r"^(FAIL|.*failed|%Error)[^\n]*") or f"exit {status}"
            return self.record(name, "caught", detail, seconds)

        if name == "pins":
            iodb = self.args.iodb
            if not os.path.exists(iodb):
                return self.record(name, "error", f"no Trellis database {iodb}", 0)
            status, text, seconds = run([sys.executable, "flow/check_pins.py", "--top", "fpga/fpga_top.sv",
                                         "--iodb", iodb, "--lpf", "fpga/otn.lpf", "--doc", "doc/pins.rst"],
                                        self.tree, self.log(name), 300)
            if status == 0:
                return self.record(name, "pass", "", seconds)
            return self.record(name, "caught", first_line(text, r"^check_pins: [^\n]*"), seconds)

        if name == "clocks":
            status, text, seconds = run([sys.executable, "flow/check_clocks.py", "--doc", "doc/clocking.rst",
                                         "--lpf", "fpga/otn.lpf", "--flow"] + self.args.clock_flow,
                                        self.tree, self.log(name), 300)
            if status == 0:
                return self.record(name, "pass", "", seconds)
            if "check_clocks: FAIL" not in text:
                return self.record(name, "error", f"exit {status} without a finding", seconds)
            return self.record(name, "caught", first_line(text, r"^check_clocks: FAIL[^\n]*"), seconds)

        if name == "pack":
            netlist = self.netlist
            if not netlist or not os.path.exists(netlist):
                return self.record(name, "error", f"no synthesized netlist {netlist}", 0)
            status, text, seconds = run(["nextpnr-ecp5", "--85k", "--package", "CABGA756", "--speed", "8",
                                         "--json", os.path.abspath(netlist), "--lpf", "fpga/otn.lpf",
                                         "--pack-only", "-q", "-l", os.path.abspath(self.log("pack-nextpnr"))],
                                        self.tree, self.log(name), 1200)
            nextpnr = open(self.log("pack-nextpnr"), errors="replace").read() if os.path.exists(
                self.log("pack-nextpnr")) else ""
            problem = first_line(nextpnr, r"^(Warning|ERROR)[^\n]*")
            if status == 0 and not problem:
                return self.record(name, "pass", "", seconds)
            return self.record(name, "caught", problem or f"nextpnr exit {status}", seconds)

        if name == "synth":
            status, text, seconds = self.make("synth", timeout=SYNTH_TIMEOUT)
            self.netlist = os.path.join(self.tree, "build/fpga/synth/fpga_top.json")
            if status == 0:
                return self.record(name, "pass", "", seconds)
            if "synth_check:" in text:
                return self.record(name, "caught", first_line(text, r"^synth_check:[^\n]*"), seconds)
            return self.record(name, "nobuild", first_line(text, r"^(ERROR|.*[Ee]rror)[^\n]*") or f"exit {status}",
                               seconds)

        # a top-level case
        status, text, seconds = self.make("tb-case", f"CASE={name}", f"TB_VIEW={self.view}",
                                          timeout=CASE_TIMEOUT + 600, name=f"tb-{name}")
        if re.search(rf"^PASS {name} ", text, re.M) and status == 0:
            return self.record(name, "pass", "", seconds)
        if re.search(rf"^FAIL {name} ", text, re.M):
            detail = first_line(text, r"^FAIL  [^\n]*") or first_line(text, rf"^FAIL {name} [^\n]*")
            return self.record(name, "caught", re.sub(r"^FAIL  t=[0-9.]+ us core cycle \d+: ", "", detail), seconds)
        if status == "timeout" or "timed out" in text or status == 124:
            return self.record(name, "caught", "case timed out", seconds)
        return self.record(name, "caught", f"ended without a summary line, exit {status}", seconds)

    def run_checks(self):
        stop = self.args.first
        if self.kind == "rtl":
            status, text, seconds = self.make(f"build/tb/{self.view}-p240/Vdut", timeout=1800, name="build")
            self.record("build", "pass" if status == 0 else "nobuild", "", seconds)
            if status != 0:
                return "does not build", first_line(text, r"^%Error[^\n]*")
            names = rtl_checks(self.row["file"])
        elif self.kind == "lpf":
            self.netlist = self.args.netlist
            names = ["pins", "clocks", "pack"]
        else:
            self.netlist = None
            names = ["synth", "pins", "clocks", "pack"]
        for name in names:
            outcome = self.check(name)
            if outcome == "nobuild":
                return "does not build", self.checks[-1][2]
            if outcome == "caught" and stop:
                break
        caught = [check for check in self.checks if check[1] == "caught"]
        errors = [check for check in self.checks if check[1] == "error"]
        if caught:
            return "caught", ", ".join(f"{check[0]}: {check[2]}" for check in caught[:3])
        if errors:
            return "error", ", ".join(f"{check[0]}: {check[2]}" for check in errors)
        return "not caught", "passed " + " ".join(check[0] for check in self.checks if check[1] == "pass")

    def execute(self):
        start = time.time()
        try:
            problem = self.plant()
            if problem:
                self.status, self.detail = "line gone", problem
            else:
                self.status, self.detail = self.run_checks()
        except Exception as error:  # a crash of the runner is a failed row, never a pass
            self.status, self.detail = "error", f"{type(error).__name__}: {error}"
        self.seconds = time.time() - start
        if not self.args.keep:
            shutil.rmtree(os.path.join(self.tree, "build"), ignore_errors=True)
        return self


def check_key(row):
    kind = fault_class(row["file"])
    return (kind, tuple(rtl_checks(row["file"]))) if kind == "rtl" else (kind,)


def ci_rows(rows):
    # the first two RTL rows and the first LPF row of the table
    chosen = [row for row in rows if fault_class(row["file"]) == "rtl"][:2]
    chosen += [row for row in rows if fault_class(row["file"]) == "lpf"][:1]
    return chosen


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--table", default="tests/cases/drawn_faults.tsv")
    parser.add_argument("--root", default=".", help="tree that is copied for every row")
    parser.add_argument("--out", default="build/drawn")
    parser.add_argument("--iodb", required=True)
    parser.add_argument("--netlist", help="synthesized netlist of the unchanged tree, packed with LPF rows")
    parser.add_argument("--clock-flow", nargs="+", default=["mk/fpga.mk", "flow/synth.tcl", "mk/rx.mk", "mk/release.mk"])
    parser.add_argument("--ci", action="store_true", help="run the CI rows and fail unless each is caught")
    parser.add_argument("--ids", nargs="*", help="rows to run, default every row")
    parser.add_argument("--first", action="store_true", help="stop the checks of a row at its first catch")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--keep", action="store_true", help="keep the build folders of every copy")
    parser.add_argument("--results", help="write the results as a table to this file")
    parser.add_argument("--list-targets", action="store_true",
                        help="print the make targets whose checks the selected rows use, and run nothing")
    parser.add_argument("--check-table", action="store_true",
                        help="check that every row still applies to the tree, and run nothing")
    parser.add_argument("--baseline", action="store_true",
                        help="run the checks of every row on an unchanged copy first, and judge no row whose checks fail there")
    args = parser.parse_args()
    args.root = os.path.abspath(args.root)
    args.out = os.path.abspath(args.out)

    rows = read_table(args.table)
    if not rows:
        print(f"run_drawn: FAIL no rows in {args.table}")
        return 1
    if args.ci:
        rows = ci_rows(rows)
        if len(rows) < 3:
            print("run_drawn: FAIL the table holds fewer than two RTL rows and one LPF row")
            return 1
    elif args.ids:
        missing = set(args.ids) - {row["id"] for row in rows}
        if missing:
            print(f"run_drawn: FAIL no rows {sorted(missing)}")
            return 1
        rows = [row for row in rows if row["id"] in args.ids]

    if args.check_table:
        return check_table(rows, args.root)

    if args.list_targets:
        targets = set()
        for row in rows:
            kind = fault_class(row["file"])
            if kind == "rtl":
                names = rtl_checks(row["file"])
                targets.update(name if name in UNIT_TARGETS or name == "lint" else "tb-ci" for name in names)
            else:
                targets.update(["pins-check", "clocks-check", "synth"])
        print(" ".join(sorted(targets)))
        return 0

    os.makedirs(args.out, exist_ok=True)
    start = time.time()
    baselines = {}
    if args.baseline:
        for row in rows:
            key = check_key(row)
            if key not in baselines:
                unchanged = dict(row, id=f"base-{row['id']}", edited=row["original"], operator="none")
                baselines[key] = Row(unchanged, args)
    jobs = [Row(row, args) for row in rows]
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for job in pool.map(Row.execute, list(baselines.values()) + jobs):
            row = job.row
            print(f"{row['id']} {job.status:<14} {row['file']}:{row['line']} {row['operator']} "
                  f"({job.seconds:.0f} s){' ' + job.where if job.where else ''}: {job.detail}", flush=True)

    # a check that fails on the unchanged tree judges nothing
    for job in jobs:
        base = baselines.get(check_key(job.row))
        if base and base.status != "not caught":
            job.status, job.detail = "error", f"checks fail on the unchanged tree ({base.row['id']}: {base.detail})"

    if args.results:
        with open(args.results, "w") as handle:
            handle.write("id\tfile\tline\toperator\tresult\tseconds\tchecks\n")
            for job in jobs:
                checks = " ".join(f"{name}={outcome}" for name, outcome, _, _ in job.checks)
                handle.write(f"{job.row['id']}\t{job.row['file']}\t{job.row['line']}\t{job.row['operator']}\t"
                             f"{job.status}\t{job.seconds:.0f}\t{checks}\t{job.detail}\n")

    counts = {}
    for job in jobs:
        counts[job.status] = counts.get(job.status, 0) + 1
    print(f"run_drawn: {len(jobs)} rows in {time.time() - start:.0f} s, " +
          ", ".join(f"{count} {status}" for status, count in sorted(counts.items())))
    excused = {job.row["id"] for job in jobs if job.row["note"].startswith("equivalent")}
    bad = [job for job in jobs if job.status != "caught" and job.row["id"] not in excused]
    if args.ci:
        bad = [job for job in jobs if job.status != "caught"]
    for job in bad:
        print(f"run_drawn: FAIL {job.row['id']} {job.status}")
    return 1 if bad else 0


if __name__ == "__main__":
    sys.exit(main())
