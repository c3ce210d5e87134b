#!/usr/bin/env python3
import argparse
import json
import os
import re
import shlex
import signal
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TEST = "late_xbar"
PERIOD_NS = "1.0"
SIMULATION_TIMEOUT = 600   # seconds; one run takes a few

# The bench's check of the late crossbar. Only this failure counts for a release whose drain time is too short.
LATE = "though its UR completion left at cycle"
ROUND = re.compile(r"^late crossbar, port \d+ by .*: \d+ of \d+ reads delivered, the last (-?\d+) cycles after the rise, "
                   r"first UR completion after (-?\d+)$")
ERROR = re.compile(r"error", re.IGNORECASE)


class Failure(Exception):
    pass


# SIMULATION

def kit_models(out):
    platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7")
    cell_model = os.path.join(platform, "verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v")
    gate_model = os.path.join(platform, "verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v")
    if not os.path.isfile(cell_model) or not os.path.isfile(gate_model):
        raise Failure(f"no clock gate model at {cell_model}, or no AND-OR model at {gate_model}")

    # The kit has models for RVT only; the reset bypass is an LVT cell.
    gates = os.path.join(out, "gates_lvt.v")
    with open(gates, "w") as handle:
        handle.write(re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_L", open(gate_model).read()))
    return [cell_model, gates]


def file_list(name, source, models, out):
    try:
        design = json.load(open(os.path.join(source, "design.json")))
        files = design["files"] + sorted(f"tb/models/{model}" for model in os.listdir(os.path.join(source, "tb/models")))
        files += design["bench"]["files"]
        includes = design["bench"]["inc"]
        top = design["bench"]["top"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise Failure(f"cannot read the files of {source}/design.json: {error}")
    if not os.path.isfile(os.path.join(source, "tb/dpc_tb_tests_dpc64.svh")):
        raise Failure(f"{source}/tb has no tests of release 2.0")
    path = os.path.join(out, f"{name}.f")
    with open(path, "w") as handle:
        handle.write("\n".join([*models, *(os.path.join(source, item) for item in files)]) + "\n")
        handle.write("".join(f"+incdir+{os.path.join(source, item)}\n" for item in includes))
    return top, path


def simulate(name, top, files, out):
    command = os.environ.get("SIMULATE_4STATE", "")
    if not command:
        raise Failure("SIMULATE_4STATE is not set; run this as 'make dpc64-late-xbar'")
    arguments = shlex.split(command.replace("@TOP@", top).replace("@FILES@", files))
    arguments += [f"+test={TEST}", f"+period_ns={PERIOD_NS}"]
    log = os.path.join(out, f"{name}.log")
    start = time.time()
    with open(log, "w") as handle:
        try:
            process = subprocess.Popen(arguments, stdout=handle, stderr=subprocess.STDOUT, start_new_session=True)
        except OSError as error:
            raise Failure(f"cannot start the simulator ({arguments[0]}): {error.strerror}")
        try:
            status = process.wait(timeout=SIMULATION_TIMEOUT)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise Failure(f"the simulation of {name} did not finish in {SIMULATION_TIMEOUT} s ({log})")
    with open(log, "a") as handle:
        handle.write(f"LATE_XBAR exit {status} after {time.time() - start:.1f} s\n")
    return log


# VERDICTS

def read_log(log):
    try:
        lines = open(log).read().splitlines()
    except OSError:
        raise Failure(f"no log at {log}")
    ends = [line for line in lines if line.startswith("LATE_XBAR exit ")]
    if not ends:
        raise Failure(f"{log} has no exit status; the run did not finish")
    return lines, int(ends[-1].split()[2])


def judge_pass(lines, status):
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    rounds = [ROUND.match(line) for line in lines if line.startswith("late crossbar, port")]
    if status != 0 or not verdicts or verdicts[-1] != "BENCH PASS" or len(verdicts) != 1:
        return False, f"exit {status}, {verdicts[-1] if verdicts else 'no verdict'}"
    if any(ERROR.search(line) for line in lines):
        return False, "an error line beside BENCH PASS"
    if not rounds or not all(rounds):
        return False, "BENCH PASS without the rounds of the test, or a round line not understood"
    last = max(int(match.group(1)) for match in rounds)
    first = min(int(match.group(2)) for match in rounds if int(match.group(2)) >= 0)
    return True, f"BENCH PASS, {len(rounds)} rounds, last delivery {last} cycles after the rise, first UR completion after {first}"


# A run that fails must end on the bench's own verdict, and every failure and error line must be the late delivery.
def judge_late(lines, status):
    failures = [line for line in lines if line.startswith("BENCH FAIL at ")]
    verdicts = [line for line in lines if line.startswith("BENCH ") and not line.startswith("BENCH FAIL at ")]
    if status == 0 or "BENCH PASS" in verdicts:
        return False, f"exit {status}, {verdicts[-1] if verdicts else 'no verdict'}: the late delivery was not found"
    if not verdicts or not re.fullmatch(r"BENCH FAIL (too many failures|\d+ failures)", verdicts[-1]):
        return False, f"exit {status}, the run did not end on the bench's verdict ({verdicts[-1] if verdicts else 'none'})"
    others = [line for line in lines if (line.startswith("BENCH FAIL at ") or ERROR.search(line)) and LATE not in line]
    if not failures or others:
        return False, f"failed for another reason: {others[0] if others else 'no failure line'}"
    return True, f"{len(failures)} late deliveries before the bench stopped; first: {failures[0].split(': ', 1)[1]}"


def main():
    parser = argparse.ArgumentParser(description="Late crossbar test on several releases.")
    parser.add_argument("--out", required=True, help="folder of the file lists and logs")
    parser.add_argument("--logs-only", action="store_true", help="judge the logs in --out without running")
    parser.add_argument("runs", nargs="+", metavar="NAME=SOURCE:EXPECT", help="EXPECT is pass or late")
    arguments = parser.parse_args()
    os.chdir(ROOT)

    try:
        os.makedirs(arguments.out, exist_ok=True)
        runs = []
        for run in arguments.runs:
            match = re.fullmatch(r"([\w.]+)=(.*):(pass|late)", run)
            if not match:
                raise Failure(f"cannot read the run '{run}'")
            runs.append(match.groups())
        models = [] if arguments.logs_only else kit_models(arguments.out)
    except Failure as failure:
        print(f"late_xbar failed: {failure}")
        return 1

    good = True
    for name, source, expect in runs:
        try:
            if arguments.logs_only:
                log = os.path.join(arguments.out, f"{name}.log")
            else:
                top, files = file_list(name, source, models, arguments.out)
                log = simulate(name, top, files, arguments.out)
            lines, status = read_log(log)
            ok, text = (judge_pass if expect == "pass" else judge_late)(lines, status)
        except Failure as failure:
            ok, text = False, str(failure)
        good &= ok
        print(f"{name:6} expected {expect:4} {'yes' if ok else 'NO '}  {text}")
    print("late_xbar passed" if good else "late_xbar failed")
    return 0 if good else 1


if __name__ == "__main__":
    sys.exit(main())
