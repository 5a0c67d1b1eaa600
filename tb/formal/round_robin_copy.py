#!/usr/bin/env python3
# Linker copies for the round-robin proof

import os
import re
import shutil
import signal
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

# Each mutant replaces exactly one line of porlock_linker.sv
MUTANTS = {
    "reset_value": (
        "        round_robin[b] <= 2'd0;",
        "        round_robin[b] <= 2'd1;",
    ),
    "trailer_sent": (
        "      if (clear_start || (state == FLUSH && trailer_sent))",
        "      if (clear_start || (state == FLUSH && !trailer_sent))",
    ),
    "double_step": (
        "        round_robin[b] <= pointer + 2'd1;",
        "        round_robin[b] <= pointer + (b == 5 ? 2'd2 : 2'd1);",
    ),
}

# Concurrent assertions that the formal front end can't read, by file
ASSERTIONS = {
    "porlock_linker.sv": 3,
    "porlock_linker_scorer.sv": 2,
}


def fail(message):
    print(f"round_robin_copy: {message}", file=sys.stderr)
    sys.exit(1)


def strip_assertions(name, text):
    """Drop each 'assert property (...);' statement, which may span lines."""
    pattern = re.compile(r"^[ \t]*assert property \(.*?\);[ \t]*\n", re.MULTILINE | re.DOTALL)
    stripped, count = pattern.subn("", text)
    if count != ASSERTIONS[name]:
        fail(f"{name}: found {count} assertions, expected {ASSERTIONS[name]}")
    print(f"round_robin_copy: {name}: removed {count} assertions")
    return stripped


# Sources of the step check, relative to the project root
STEP_SOURCES = [
    "rtl/porlock_linker.sv",
    "rtl/porlock_linker_window.sv",
    "rtl/porlock_linker_scorer.sv",
    "rtl/porlock_linker_commit.sv",
    "rtl/porlock_vote.sv",
    "tb/formal/round_robin.sv",
]

READ = ("read_slang -D FREE_START --top round_robin porlock_linker_window.sv porlock_linker_scorer.sv "
        "porlock_linker_commit.sv porlock_vote.sv porlock_linker.sv porlock_linker_mutant.sv round_robin.sv")

# Same model preparation as the formal tool's smtbmc flow
MODEL = """read_rtlil step.il
chformal -assert -remove round_robin/t:$assert round_robin/c:{name} %d
scc -select; simplemap; select -clear
memory_nordff
async2sync
chformal -assume -early
opt_clean
formalff -setundef -clk2ff -ff2anyinit -hierarchy
chformal -live -fair -cover -remove
opt_clean
setundef -undriven -anyseq
opt -fast
rename -witness
opt_clean
hierarchy -smtcheck
delete */t:$print
formalff -assume
dffunmap
write_smt2 -wires {name}/model.smt2
"""


def check_relation(work, name, limit):
    """Assume every relation in the first cycle and assert one in the next."""
    folder = work / name
    folder.mkdir()
    (folder / "model.ys").write_text(MODEL.format(name=name))
    start = time.time()
    build = subprocess.run(["yosys", "-ql", f"{name}/yosys.log", f"{name}/model.ys"], cwd=work)
    if build.returncode != 0:
        return name, "ERROR", time.time() - start
    command = ["yosys-smtbmc", "-s", "yices", "--presat", "--unroll", "--noprogress", "-t", "2",
               "--dump-vcd", f"{name}/trace.vcd", f"{name}/model.smt2"]
    # Stop the whole process group on a timeout, because the solver runs
    # below the smtbmc process and would outlive it.
    with open(folder / "smtbmc.log", "w") as log:
        solver = subprocess.Popen(command, cwd=work, stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            solver.wait(timeout=limit)
        except subprocess.TimeoutExpired:
            os.killpg(solver.pid, signal.SIGKILL)
            solver.wait()
            return name, "TIMEOUT", time.time() - start
    text = (folder / "smtbmc.log").read_text()
    status = "PASS" if "Status: PASSED" in text else "FAIL" if "Status: FAILED" in text else "ERROR"
    return name, status, time.time() - start


def step(mutant, work, jobs, limit):
    """Check the induction step one relation at a time."""
    # Copy the sources and make both linkers
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    for source in STEP_SOURCES:
        shutil.copy(source, work)
    here = Path.cwd()
    os.chdir(work)
    make_copies(mutant, Path("."))
    os.chdir(here)

    # Build the model with every relation
    (work / "step.ys").write_text(f"{READ}\nprep -top round_robin\nmemory_map\nopt -fast\nasync2sync\nwrite_rtlil step.il\n")
    if subprocess.run(["yosys", "-ql", "step.log", "step.ys"], cwd=work).returncode != 0:
        fail(f"step {mutant}: model build failed, see {work}/step.log")
    names = re.findall(r"cell \$assert \\(\w+)", (work / "step.il").read_text())
    only = os.environ.get("ONLY", "").split()
    if only:
        names = [name for name in names if name in only]
        if len(names) != len(only):
            sys.exit(f"round_robin_copy: step {mutant}: ONLY names relations that the model lacks")
    print(f"round_robin_copy: step {mutant}: {len(names)} relations, {jobs} at a time, {limit} s each")

    # Check each relation
    failed = []
    with ThreadPoolExecutor(max_workers=jobs) as pool:
        for name, status, seconds in pool.map(lambda name: check_relation(work, name, limit), names):
            print(f"round_robin_copy: step {mutant}: {name}: {status} ({seconds:.0f} s)", flush=True)
            if status != "PASS":
                failed.append(name)
    if failed:
        print(f"round_robin_copy: step {mutant}: FAIL, {len(failed)} of {len(names)} relations: {' '.join(failed)}")
        sys.exit(2)
    print(f"round_robin_copy: step {mutant}: PASS, all {len(names)} relations")


def main():
    if len(sys.argv) >= 3 and sys.argv[1] == "step" and sys.argv[2] in MUTANTS:
        work = Path(sys.argv[3]) if len(sys.argv) > 3 else Path(f"build/formal/round_robin_step_{sys.argv[2]}")
        step(sys.argv[2], work, jobs=int(os.environ.get("JOBS", "3")), limit=int(os.environ.get("LIMIT", "600")))
        return
    if len(sys.argv) != 3 or sys.argv[1] not in list(MUTANTS) + ["none"]:
        fail(f"usage: round_robin_copy.py {{none|{'|'.join(MUTANTS)}}} RTL_DIR, "
             f"or round_robin_copy.py step {{{'|'.join(MUTANTS)}}} [WORK_DIR]")
    make_copies(sys.argv[1], Path(sys.argv[2]))


def make_copies(mutant, rtl):
    # Write the scorer and the original linker without their assertions
    for name in ASSERTIONS:
        text = strip_assertions(name, (rtl / name).read_text())
        Path(name).write_text(text)

    # Rename the linker and apply the mutant
    text = Path("porlock_linker.sv").read_text()
    header = "module porlock_linker #("
    if text.count(header) != 1:
        fail("porlock_linker.sv: module header not found exactly once")
    text = text.replace(header, "module porlock_linker_mutant #(")
    if mutant != "none":
        before, after = MUTANTS[mutant]
        lines = text.split("\n")
        matches = [i for i, line in enumerate(lines) if line == before]
        if len(matches) != 1:
            fail(f"porlock_linker.sv: line for {mutant} found {len(matches)} times")
        lines[matches[0]] = after
        text = "\n".join(lines)
        print(f"round_robin_copy: {mutant}: source line {matches[0] + 1} is now '{after.strip()}'")
    Path("porlock_linker_mutant.sv").write_text(text)
    print("round_robin_copy: wrote porlock_linker_mutant.sv")


if __name__ == "__main__":
    main()
