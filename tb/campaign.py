#!/usr/bin/env python3
"""Random campaign of the Huesca-SICD testbench: draw, play and keep every failing seed."""

import argparse
import concurrent.futures
import os
import shlex
import shutil
import subprocess
import sys
import threading
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def seed_list(text):
    seeds = []
    for part in text.split(","):
        if "-" in part:
            first, last = part.split("-")
            seeds += range(int(first), int(last) + 1)
        elif part:
            seeds.append(int(part))
    return seeds


def run_timed(command, log, environment, timeout=None):
    """Exit code and CPU seconds of one command. A command that passes its time-out is killed."""
    process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, env=environment, cwd=ROOT)
    timer = threading.Timer(timeout, process.kill) if timeout else None
    if timer:
        timer.start()
    _, status, usage = os.wait4(process.pid, 0)
    if timer:
        timer.cancel()
    process.returncode = os.waitstatus_to_exitcode(status)
    return process.returncode, usage.ru_utime + usage.ru_stime


def play(seed, arguments):
    """Draw one case, play it and return (seed, passed, CPU seconds)."""
    out = os.path.join(arguments.out, "cases", f"random_{seed}")
    log_path = os.path.join(arguments.out, "logs", f"{seed}.log")
    environment = dict(os.environ, OMP_NUM_THREADS="1", OPENBLAS_NUM_THREADS="1")
    if arguments.cases:
        out = os.path.join(arguments.cases, f"random_{seed}")
    with open(log_path, "w") as log:
        log.write(f"campaign seed {seed}\n")
        log.flush()
        if arguments.cases:
            code, drawing = 0, 0.0
        else:
            code, drawing = run_timed([sys.executable, os.path.join(ROOT, "model", "gen_random.py"), str(seed),
                                       "--out", out], log, environment)
        if code != 0:
            log.write(f"campaign: the generator exited with {code}\n")
            return seed, False, drawing
        log.flush()
        command = shlex.split(arguments.bench) + ["+test=random", f"+case_root={os.path.dirname(out)}",
                                                  f"+case=random_{seed}", f"+seed={seed}"] + arguments.plusargs
        code, simulating = run_timed(command, log, environment, arguments.timeout)
        log.write(f"campaign: simulation exit {code}, {simulating:.2f} CPU s, generator {drawing:.2f} CPU s\n")
    with open(log_path) as log:
        passed = code == 0 and "BENCH PASS" in log.read()
    return seed, passed, drawing + simulating


def keep(seed, arguments):
    """Write a failing seed's case into tests/cases, from the generator, as make cases does."""
    target = os.path.join(ROOT, "tests", "cases", f"random_{seed}")
    if os.path.isdir(target):
        shutil.rmtree(target)
    subprocess.run([sys.executable, os.path.join(ROOT, "model", "gen_random.py"), str(seed), "--out", target,
                    "--quiet"], check=True, cwd=ROOT)
    return target


def main():
    parser = argparse.ArgumentParser(description="Run random seeds of the testbench side by side")
    parser.add_argument("--seeds", required=True, help="list such as 1-200,512")
    parser.add_argument("--bench", required=True, help="command that runs the testbench, without its plusargs")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "campaign"))
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--timeout", type=int, default=900, help="seconds a simulation")
    parser.add_argument("--cases", help="play the cases already drawn in this folder")
    parser.add_argument("--keep-failures", action="store_true", help="write failing seeds into tests/cases")
    parser.add_argument("plusargs", nargs="*", help="more plusargs for every run")
    arguments = parser.parse_args()
    os.makedirs(os.path.join(arguments.out, "cases"), exist_ok=True)
    os.makedirs(os.path.join(arguments.out, "logs"), exist_ok=True)

    seeds = seed_list(arguments.seeds)
    begin = time.time()
    failed = []
    cpu = 0.0
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        for seed, passed, seconds in pool.map(lambda seed: play(seed, arguments), seeds):
            cpu += seconds
            print(f"seed {seed}: {'pass' if passed else 'FAIL'} ({seconds:.1f} s)", flush=True)
            if not passed:
                failed.append(seed)
    print(f"{len(seeds)} seeds in {time.time() - begin:.0f} s, {cpu:.0f} CPU s, {len(failed)} failed: "
          f"{' '.join(str(seed) for seed in failed) or 'none'}")
    if arguments.keep_failures:
        for seed in failed:
            print(f"kept {keep(seed, arguments)}")


if __name__ == "__main__":
    main()
