#!/usr/bin/env python3
import json
import os
import re
import shutil
import subprocess
import sys

if len(sys.argv) < 5:
    sys.exit("usage: run_mutants.py A1_DIR WORK_DIR MUTANTS_TSV RUNS_TXT [NAME ...]")
a1_dir, work_dir, table, runs_file = sys.argv[1:5]
only = sys.argv[5:]
make = os.environ.get("MAKE", "make")

mutants = {}
for line in open(table):
    line = line.rstrip("\n")
    if not line or line.startswith("#"):
        continue
    name, source, old, new = line.split("\t")
    mutants.setdefault(name, []).append((source, old, new.replace("\\n", "\n")))
if only:
    mutants = {name: edits for name, edits in mutants.items() if name in only}

# lines that begin with - take an A0 run out of the A1 description and are no runs of their own
runs = [line.strip() for line in open(runs_file) if line.strip() and not line.startswith(("#", "-"))]
design = json.load(open(os.path.join(a1_dir, "design.json")))
design["bench"]["plusargs"] = runs
defines = design["bench"].get("defines") or []
if "IFMUX_A1" not in defines:
    design["bench"]["defines"] = defines + ["IFMUX_A1"]


def bench(name, edits):
    folder = os.path.join(work_dir, name)
    shutil.rmtree(folder, ignore_errors=True)
    shutil.copytree(os.path.join(a1_dir, "rtl"), os.path.join(folder, "rtl"))
    for source, old, new in edits:
        path = os.path.join(folder, "rtl", source)
        text = open(path).read()
        if text.count(old) != 1:
            sys.exit(f"{name}: '{old}' occurs {text.count(old)} times in {source}, not once")
        open(path, "w").write(text.replace(old, new))

    mutated = json.loads(json.dumps(design).replace(f'"{a1_dir}/rtl/', f'"{folder}/rtl/'))
    with open(os.path.join(folder, "design.json"), "w") as out:
        json.dump(mutated, out, indent=2)

    # The unmutated build seeds each mutant's object folder, so that only the files of the mutated
    # module are compiled again.
    seed = os.path.join(work_dir, "none", "sim", "obj")
    if name != "none" and os.path.isdir(seed):
        shutil.copytree(seed, os.path.join(folder, "sim", "obj"), symlinks=True)

    log = os.path.join(folder, "bench.log")
    with open(log, "w") as out:
        status = subprocess.call([make, "--no-print-directory", f"BUILD={folder}", f"DESIGN={folder}/design.json",
                                  f"SRAM_MODEL={a1_dir}/tb/sram_model.sv", "bench"], stdout=out, stderr=subprocess.STDOUT)
    text = open(log).read()
    if not re.search(r"^\d+ passed, \d+ failed$", text, re.M):
        return "error", "the bench was not built, see " + log
    failed = re.findall(r"^bench (\S+): FAIL", text, re.M)
    if status == 0 and not failed:
        return "survived", ""
    reasons = []
    for run in failed:
        run_log = open(os.path.join(folder, "sim", run + ".log")).read()
        found = re.search(r"^BENCH FAIL (.*?) \(test ", run_log, re.M)
        reasons.append(f"{run}: {found.group(1) if found else 'no BENCH PASS'}")
    return "caught", "; ".join(reasons)


os.makedirs(work_dir, exist_ok=True)
verdict, detail = bench("none", [])
print(f"none: {'pass' if verdict == 'survived' else verdict} {detail}", flush=True)
if verdict != "survived":
    sys.exit("the A1 runs fail without a mutant, so no mutant can be judged")

results = []
for name, edits in mutants.items():
    verdict, detail = bench(name, edits)
    results.append((name, verdict, detail))
    print(f"{name}: {verdict} {detail}", flush=True)

with open(os.path.join(work_dir, "summary.tsv"), "w") as out:
    for row in results:
        out.write("\t".join(row) + "\n")
caught = sum(1 for row in results if row[1] == "caught")
print(f"{caught} of {len(results)} mutants caught")
sys.exit(0 if caught == len(results) else 1)
