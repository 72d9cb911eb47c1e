#!/usr/bin/env python3
"""Plant one fault at a time in a copy of the model and require the named self-test to fail."""

import argparse
import concurrent.futures
import pathlib
import shutil
import subprocess
import sys

# test that must fail, file, original text, planted text
FAULTS = [
    ("rates", "geometry.cpp", "* p * (237 * 3824) * p;", "* p * (237 * 3808) * p;"),
    ("clock", "geometry.cpp", "return low + (v <= width ? v : 2 * width - v);", "return low + v;"),
    ("jc_tables", "jc.cpp", "case 2: return {kActionDoublePositive, false, {false, false, false}};",
     "case 2: return {kActionDoublePositive, false, {false, false, true}};"),
    ("dpll", "dpll.cpp", "+ proportional + floor_shift(integrator_, 8);", "+ proportional + integrator_ / 256;"),
    ("pattern", "client.cpp", "    position -= offset;\n", "    position += offset;\n"),
    ("loopback_short", "receive.cpp", "for (int col = stuff_first + 16; col < c; ++col)",
     "for (int col = stuff_first + 15; col < c; ++col)"),
    ("loopback_short_dense", "receive.cpp", "(i == 1 && !meaning.data[2])", "(i == 1 && !meaning.data[1])"),
    ("loopback_full", "receive.cpp", "const int stuff_first = g.payload_columns / 2;",
     "const int stuff_first = g.payload_columns / 2 + (g.payload_columns > 240 ? 4 : 0);"),
    ("rate_tracking", "transmit.cpp", "if (!dense) return x >= 1 ? 1 : x <= -1 ? -1 : 0;",
     "if (!dense) return x >= 1 ? 1 : 0;"),
    ("dense_odtu", "transmit.cpp", "static const int choices[] = {1, -1, -2};",
     "static const int choices[] = {1, -1, -1};"),
    ("double_positive", "transmit.cpp", "if (std::fabs(x - choices[i]) <= 1.5) allowed[n++] = choices[i];",
     "if (std::fabs(x - choices[i]) <= 1.0) allowed[n++] = choices[i];"),
    ("random_justify", "transmit.cpp",
     "if (std::fabs(x - choices[i]) <= kRandomJustifyBound) allowed[n++] = choices[i];",
     "if (choices[i] != 0 && std::fabs(x - choices[i]) <= kRandomJustifyBound) allowed[n++] = choices[i];"),
    ("one_copy", "jc.cpp", "return static_cast<uint8_t>(((jc1 & jc2) | (jc1 & jc3) | (jc2 & jc3)) & 3);",
     "return static_cast<uint8_t>(jc1 & 3);"),
    ("two_copies", "jc.cpp", "((jc3 & 3) != voted)", "((jc2 & 3) != voted)"),
    ("mfas_error", "receive.cpp", "int phase = s.counter & 3;", "int phase = frame[6] & 3;"),
    ("frame_layout", "transmit.cpp", "mfas == 0 ? (mapper.bmp ? kPtBitSyncCbr : kPtAsyncCbr) : 0);\n  write_jc(frame.data()",
     "mfas == 0 ? (mapper.bmp ? kPtAsyncCbr : kPtBitSyncCbr) : 0);\n  write_jc(frame.data()"),
    ("justification_bytes", "transmit.cpp", "if (i < stuffed) continue;", "if (i >= quarter - stuffed) continue;"),
    ("lane_round_trip", "lanes.cpp", "uint64_t bit = in ^ ((state_ >> 38) & 1) ^ ((state_ >> 57) & 1);",
     "uint64_t bit = in ^ ((state_ >> 38) & 1) ^ ((state_ >> 56) & 1);"),
    ("destriper", "lanes.cpp", "*byte = static_cast<uint8_t>(queue.front() >> (24 - 8 * index));",
     "*byte = static_cast<uint8_t>(queue.front() >> (8 * index));"),
    ("odu1_fas_error", "receive.cpp", "if (rx.bad_run >= 5) {", "if (rx.bad_run >= 6) {"),
    ("dpll_limits", "dpll.cpp", "if (value < INT32_MIN) return INT32_MIN;",
     "if (value < INT32_MIN) return static_cast<int32_t>(value);"),
    ("line_faults", "line_port.cpp", "if (fault == MarkerFault::kSequence) count += marker_value[l];",
     "if (fault == MarkerFault::kSequence) count += 1;"),
    ("line_faults", "line_port.cpp", "    s.order = s.next_order;\n", "    s.order = s.order;\n"),
    ("line_faults", "line_port.cpp", "        --errored[l];\n", "        errored[l] = 0;\n"),
    ("slip_fold", "slip.cpp", "if (value >= frame_bytes / 2) value -= frame_bytes;",
     "if (value > frame_bytes / 2) value -= frame_bytes;"),
    ("slip_odtu", "transmit.cpp", "int voted = justification + owner.slip_bytes;",
     "int voted = justification - owner.slip_bytes;"),
    ("slip_odu2", "line_port.cpp", "for (int t = 0; t < (mode_10g ? 1 : 4); ++t) slips",
     "for (int t = 0; t < 1; ++t) slips"),
    ("slip_odu1", "receive.cpp", "if (mf_locked && !mode_10g)", "if (false)"),
    ("slip_cause", "line_port.cpp", "edge + static_cast<uint64_t>(encoders[static_cast<size_t>(lane)].bits_queued() / 2)",
     "edge"),
    ("carrier", "receive.cpp", "event.carrier = frame_count - 1;", "event.carrier = frame_count - 1 - (level == JcLevel::kOpu1);"),
]


def plant(index, fault, source, out):
    test, name, original, planted = fault
    work = out / f"fault{index:02d}-{test}"
    if work.exists():
        shutil.rmtree(work)
    shutil.copytree(source, work, ignore=shutil.ignore_patterns("*.py"))
    path = work / name
    text = path.read_text()
    if text.count(original) != 1:
        return test, name, "not planted", "original text found %d times" % text.count(original)
    path.write_text(text.replace(original, planted))

    sources = [str(work / f) for f in ("dpll.cpp", "geometry.cpp", "jc.cpp", "client.cpp", "transmit.cpp",
                                       "receive.cpp", "lanes.cpp", "line_port.cpp", "slip.cpp", "model_test.cpp")]
    binary = work / "model_test"
    build = subprocess.run(["g++", "-std=c++17", "-O2", "-I" + str(work), *sources, "-o", str(binary)],
                           capture_output=True, text=True)
    if build.returncode != 0:
        return test, name, "not built", build.stderr.strip().splitlines()[-1]
    run = subprocess.run([str(binary)], capture_output=True, text=True, timeout=600)
    failing = [line.split()[0] for line in run.stdout.splitlines() if line.endswith(" FAIL")]
    caught = test in failing and run.returncode != 0
    return test, name, "caught" if caught else "MISSED", " ".join(failing)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", default="model")
    parser.add_argument("--out", default="build/model/faults")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--only", help="plant only the fault of this test")
    args = parser.parse_args()
    faults = [(i, f) for i, f in enumerate(FAULTS) if args.only in (None, f[0])]
    if not faults:
        print("no fault for test %s" % args.only)
        return 1
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda item: plant(item[0], item[1], pathlib.Path(args.source), out),
                                faults))

    print("%-22s %-14s %-12s %s" % ("test", "file", "result", "failing tests"))
    for test, name, verdict, detail in results:
        print("%-22s %-14s %-12s %s" % (test, name, verdict, detail))
    missed = sum(1 for r in results if r[2] != "caught")
    print("%d planted, %d caught, %d missed" % (len(results), len(results) - missed, missed))
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
