#!/usr/bin/env python3
"""Run testbench cases from tests/cases/*.args and collect their results."""

import argparse
import concurrent.futures
import glob
import os
import re
import subprocess
import sys
import threading
import time

CASE_DIR = "tests/cases"
SUMMARY = re.compile(r"^(\d+) passed, (\d+) failed$")
SIM_TIME = re.compile(r"simulated (\d+(?:\.\d+)?) us")

# A case whose file carries this line fails for a listed reason. It still
# runs: a failure with its summary line, in which only the checks named on
# its known checks line fail, is reported as a known failure, and a pass,
# any other failing check, a crash or a time-out fails the run, so the list
# stays true.
KNOWN_FAILURE = "# known failure:"
KNOWN_CHECKS = "# known checks:"

# A case whose file carries this line plants a fault that the named check
# must catch. It passes only when that check fails and no other check or
# error is reported, so a check that stops firing fails the run.
PLANTED_FAULT = "# planted fault:"
FAIL_LINE = re.compile(r"\sFAIL\s+(\S+)")

# Wall seconds of each CI case, measured at c0af05c with 15 cases side by
# side, and for the cases added later, and smoke since it runs the pattern
# generators, with one to four side by side, and the loopback cases at
# e24d68c and d007ed2 with five side by side, farend_long with three, and
# rx_reset_frame, center_shrink and image_crc_range with two. Cases
# start longest first so the last wave is short, and a case not listed here
# starts first. The cases on the wrap simulator start last, since that
# simulator is built while the others run.
EXPECTED_SECONDS = {
    "resets_arx": 427, "agg_loss": 348, "smoke": 945, "resets_clk": 279, "resets_board": 277,
    "stamp_alias": 270, "stale_entry": 260, "phase_relock": 261, "group": 246, "resets": 233,
    "phase_search": 232, "perf_monitor": 230, "alarms": 229, "time_wrap": 220, "radio_clock": 209,
    "lane_lock": 178, "errors": 170, "farend": 147, "image": 141, "rx_delay": 131, "qspi": 127,
    "image_pointer": 124, "qspi_errors": 21, "monitor_registers": 217,
    "phase_search_events": 244, "phase_search_board_reset": 218, "data_errors": 170,
    "line_overhead": 204, "line_slots": 173, "line_ber": 140, "line_data_header": 116, "line_loss": 85,
    "phase_rules_retry": 153, "phase_rules_restore": 29, "group_restart": 199, "image_fallback": 171,
    "pm_rules_tick": 190, "pm_rules_rollover": 110, "los_timing": 30, "recenter": 236,
    "pattern_generator": 563, "pattern_checker": 259, "pattern_bringup": 221,
    "pattern_constant": 111, "pattern_bringup_dead": 153, "pattern_restart": 43,
    "boot_page": 162, "boot_page_buffer": 213,
    "lane_slip": 201, "snapshot_spacing": 16, "start_word_late": 77, "answer_foreign": 58,
    "start_restart": 56, "start_due_early": 36,
    "loop_card": 738, "loop_card_agg_cut": 556, "loop_card_group": 597, "loop_network_wander": 606,
    "loop_network_overload": 487, "loop_network_legs_beyond": 363, "loop_network_offset0": 190,
    "loop_network_offset1": 172, "loop_network_offset2": 186, "loop_network_offset3": 190,
    "loop_network_offset4": 173, "loop_network_offset5": 177, "loop_network_offset6": 180,
    "loop_network_offset7": 186, "loop_card_own_d": 77, "farend_long": 222,
    "rx_reset_frame": 335, "center_shrink": 197, "image_crc_range": 72,
}


# Cases that are neither full-length nor in CI, because CI's wall time has
# no room for them. make sim-extra runs them.
NOT_IN_CI = {
    "loop_modes": "every loopback change in turn, about 950 s",
    "loop_resets": "receive, clk_atx, clk_ctx and board resets during loopback, about 1,200 s",
    "loop_network_legs": "each leg 100 us later at 4 %, 788 s; loop_network_legs_beyond runs its fill check in CI",
}

def read_case(name):
    path = os.path.join(CASE_DIR, name + ".args")
    with open(path) as handle:
        lines = handle.read().splitlines()
    full_length = any(line.strip() == "# full-length" for line in lines)
    wrap = any(line.strip() == "# build: wrap" for line in lines)
    known = [line.strip()[len(KNOWN_FAILURE):].strip() for line in lines if line.strip().startswith(KNOWN_FAILURE)]
    planted = [line.strip()[len(PLANTED_FAULT):].strip() for line in lines if line.strip().startswith(PLANTED_FAULT)]
    if known and planted:
        raise ValueError(f"{path}: a known failure cannot also be a planted fault")
    checks = [line.strip()[len(KNOWN_CHECKS):].split() for line in lines if line.strip().startswith(KNOWN_CHECKS)]
    if known and len(checks) != 1:
        raise ValueError(f"{path}: a known failure needs one {KNOWN_CHECKS} line naming the checks that may fail")
    if known:
        known[0] = (known[0], set(checks[0]))
    args = []
    for line in lines:
        line = line.split("#", 1)[0].strip()
        if line:
            args.extend(line.split())
    bad = [arg for arg in args if not arg.startswith("+")]
    if bad:
        raise ValueError(f"{path}: not a plusarg: {' '.join(bad)}")
    return args, full_length, wrap, known[0] if known else None, planted[0] if planted else None


class WrapBuild:
    """The wrap simulator's build, run beside the cases; a wrap case waits for it."""

    def __init__(self, command, log_path):
        self.command = command
        self.log_path = log_path
        self.code = None
        self.done = threading.Event()
        if command is None:
            self.done.set()
            return
        threading.Thread(target=self._run, daemon=True).start()

    def _run(self):
        with open(self.log_path, "w") as log:
            self.code = subprocess.run(self.command, shell=True, stdout=log, stderr=subprocess.STDOUT).returncode
        self.done.set()

    def wait(self):
        """None when the build passed or none was asked for, else the reason."""
        self.done.wait()
        if self.command is not None and self.code != 0:
            return f"wrap simulator build failed (exit {self.code}), see {self.log_path}"
        return None


def run_case(name, build, coverage, timeout, wrap_build, full_build):
    args, full_length, wrap, reason, planted = read_case(name)
    if wrap and not coverage:
        failure = wrap_build.wait()
        if failure:
            return name, False, failure, 0.0, 0.0
    if full_length:
        # a full-length case simulates tens of milliseconds
        timeout = max(timeout, 4 * 3600)
    if coverage:
        binary = os.path.join(build, "obj_cov", "Vtb_top")
        os.makedirs(os.path.join(build, "coverage"), exist_ok=True)
        args = args + [f"+verilator+coverage+file+{build}/coverage/{name}.dat"]
    elif full_length and full_build:
        binary = os.path.join(full_build, "Vtb_top")
    else:
        binary = os.path.join(build, "obj_wrap" if wrap else "obj", "Vtb_top")
    log_path = os.path.join(build, "logs", name + ".log")
    os.makedirs(os.path.dirname(log_path), exist_ok=True)
    if not os.access(binary, os.X_OK):
        return name, False, f"no simulator binary {binary}", 0.0, 0.0
    start = time.monotonic()
    with open(log_path, "w") as log:
        try:
            result = subprocess.run([binary, "+verilator+quiet"] + args,
                                    stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            return name, False, f"no result within {timeout} s, see {log_path}", timeout, 0.0
    wall = time.monotonic() - start
    with open(log_path) as log:
        text = log.read().splitlines()
    summary = None
    simulated = 0.0
    for line in text:
        match = SUMMARY.match(line.strip())
        if match:
            summary = (int(match.group(1)), int(match.group(2)))
        match = SIM_TIME.search(line)
        if match:
            simulated = float(match.group(1))
    if summary is None:
        return name, False, f"no summary line, exit {result.returncode}, see {log_path}", wall, simulated
    passed, failed = summary
    ok = failed == 0 and passed > 0 and result.returncode == 0
    detail = f"{passed} passed, {failed} failed, exit {result.returncode}"
    if planted is not None:
        failing = [match.group(1) for match in map(FAIL_LINE.search, text) if match]
        others = sorted(set(check for check in failing if check != planted))
        errors = sum(1 for line in text if " ERROR " in line)
        if ok or planted not in failing:
            return name, False, f"{detail}, but {planted} did not fail on its planted fault", wall, simulated
        if others or errors:
            extra = others + ([f"{errors} ERROR lines"] if errors else [])
            return name, False, f"{detail}, and besides {planted}: {', '.join(extra)}", wall, simulated
        return name, True, f"{detail}, planted fault caught by {planted}", wall, simulated
    if reason is not None:
        reason, allowed = reason
        failing = set(match.group(1) for match in map(FAIL_LINE.search, text) if match)
        errors = sum(1 for line in text if " ERROR " in line)
        if ok:
            return name, False, detail + ", but it is listed as a known failure", wall, simulated
        if failing - allowed or errors:
            extra = sorted(failing - allowed) + ([f"{errors} ERROR lines"] if errors else [])
            return name, False, f"{detail}, and besides its known checks: {', '.join(extra)}", wall, simulated
        if failed > 0 and passed > 0:
            return name, "known", f"{detail}, known failure: {reason}", wall, simulated
    return name, ok, detail, wall, simulated


def coverage_report(build):
    files = sorted(glob.glob(os.path.join(build, "coverage", "*.dat")))
    if not files:
        print("coverage: no coverage data")
        return False
    info = os.path.join(build, "coverage", "merged.info")
    subprocess.run(["verilator_coverage", "--write-info", info] + files, check=True)
    hit = {}
    current = None
    with open(info) as handle:
        for line in handle:
            line = line.strip()
            if line.startswith("SF:"):
                current = os.path.relpath(line[3:])
            elif line.startswith("DA:") and current and current.startswith("rtl/"):
                number, count = line[3:].split(",")[:2]
                key = (current, int(number))
                hit[key] = hit.get(key, 0) + int(count)
    if not hit:
        print("coverage: no RTL lines in the coverage data")
        return False
    covered = sum(1 for count in hit.values() if count > 0)
    per_file = {}
    for (path, _), count in hit.items():
        total, done = per_file.get(path, (0, 0))
        per_file[path] = (total + 1, done + (count > 0))
    for path, (total, done) in sorted(per_file.items()):
        print(f"  {path:40s} {done:5d}/{total:5d} {100.0 * done / total:6.1f} %")
    print(f"RTL line coverage: {covered}/{len(hit)} = {100.0 * covered / len(hit):.1f} %")
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cases", nargs="*")
    parser.add_argument("--build", default="build/sim")
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--ci", action="store_true", help="every case not marked full-length, less NOT_IN_CI")
    parser.add_argument("--extra", action="store_true", help="the cases of NOT_IN_CI")
    parser.add_argument("--coverage", action="store_true")
    parser.add_argument("--timeout", type=int, default=2400, help="seconds per case")
    parser.add_argument("--wrap-build", help="command that builds the wrap simulator, run beside the cases")
    parser.add_argument("--full-build", help="folder of the simulator for the full-length cases (make sim-build-full)")
    options = parser.parse_args()

    cases = list(options.cases)
    if options.ci:
        for path in sorted(glob.glob(os.path.join(CASE_DIR, "*.args"))):
            name = os.path.basename(path)[:-5]
            if not read_case(name)[1] and name not in NOT_IN_CI:
                cases.append(name)
    if options.extra:
        cases.extend(sorted(NOT_IN_CI))
    if not cases:
        print("no cases to run")
        return 1
    for name in cases:
        read_case(name)

    cases.sort(key=lambda name: (read_case(name)[2], -EXPECTED_SECONDS.get(name, 10 ** 6)))
    wrap_build = WrapBuild(options.wrap_build, os.path.join(options.build, "wrap-build.log"))

    failures = 0
    known = 0
    total_wall = 0.0
    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        futures = [pool.submit(run_case, name, options.build, options.coverage, options.timeout, wrap_build,
                               options.full_build)
                   for name in cases]
        for future in concurrent.futures.as_completed(futures):
            name, ok, detail, wall, simulated = future.result()
            total_wall = max(total_wall, wall)
            speed = f", {simulated / wall:.1f} us/s" if wall > 0 and simulated > 0 else ""
            verdict = "KNOWN FAIL" if ok == "known" else "PASS" if ok else "FAIL"
            print(f"{verdict} {name}: {detail} ({wall:.0f} s, {simulated:.0f} us simulated{speed})")
            failures += not ok
            known += ok == "known"
    print(f"{len(cases) - failures - known} cases passed, {known} known failures, {failures} failed")
    wrap_failure = wrap_build.wait()
    if wrap_failure:
        print(f"FAIL {wrap_failure}")
    if options.coverage and not coverage_report(options.build):
        failures += 1
    return 1 if failures or wrap_failure else 0


if __name__ == "__main__":
    sys.exit(main())
