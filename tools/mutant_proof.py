#!/usr/bin/env python3
"""Proves RTL mutants equal to the clean RTL from reset, one design unit at a time."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SYNTH_SCRIPT = ROOT / "tools" / "mutant_synth.tcl"
VERDICTS = {0: "EQUIVALENT", 1: "NOT EQUIVALENT", 2: "UNDECIDED"}


def libraries():
    lib_dir = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lib" / "NLDM"
    found = []
    for vt in ("LVT", "SLVT"):
        for group in ("INVBUF", "SIMPLE", "AO", "OA", "SEQ"):
            matches = sorted(lib_dir.glob(f"asap7sc7p5t_{group}_{vt}_SS_nldm_*.lib*"))
            if len(matches) != 1:
                raise RuntimeError(f"expected one {group} {vt} library in {lib_dir}, found {len(matches)}")
            found += matches
    for macro in ("fakeram_32x46.lib", "fakeregfile_32x46.lib"):
        if not (lib_dir / macro).is_file():
            raise RuntimeError(f"no memory view {lib_dir / macro}")
        found.append(lib_dir / macro)
    return found


def sources(rtl_dir, case_dir):
    files = sorted(rtl_dir.glob("*.sv")) + sorted((rtl_dir / "derivatives").glob("*.sv"))
    return files + sorted(case_dir.glob("*.sv"))


def parse_unit(spec):
    top, _, rest = spec.partition(":")
    parameters = [item for item in rest.split(",") if item]
    tag = "-".join([top] + [item.replace("=", "") for item in parameters])
    return top, parameters, tag


def run(command, log, cwd=None, timeout=None, env=None):
    with open(log, "w") as out:
        return subprocess.run([str(part) for part in command], stdout=out, stderr=subprocess.STDOUT,
                              cwd=cwd, timeout=timeout, env=env).returncode


def input_ports(reference, top):
    text = reference.read_text()
    start = text.find(f"module {top}(")
    end = text.find("endmodule", start)
    if start < 0 or end < 0:
        raise RuntimeError(f"no module {top} in {reference}")
    return set(re.findall(r"^\s*input\s+(?:\[[^\]]*\]\s*)?(\w+);", text[start:end], re.M))


def job_text(top, inputs, libs, args):
    # a level has asynchronous active-low resets, a unit the synchronized active-high ones; eight
    # clk ticks are four of aclk, enough for the aclk synchronizer to reset its domain
    if "rst_n" in inputs:
        resets = [f"{name}: 0" for name in ("rst_n", "aresetn") if name in inputs]
        reset_cycles = 8
    else:
        resets = [f"{name}: 1" for name in ("reset", "areset") if name in inputs]
        reset_cycles = 4
    if not resets:
        raise RuntimeError(f"{top} has no reset input")
    clocks = [name for name in ("clk", "aclk") if name in inputs]
    constants = [f"{name}: 0" for name in ("scan_en", "test_enable") if name in inputs]
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/netlist.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{top}'",
        f"verilog_design2_top: '{top}'",
        "mode: reset",
        f"reset: {{{', '.join(resets)}}}",
        f"reset_cycles: {reset_cycles}",
        # unreset registers start alike in both designs; this also gives the clock divider of a
        # test wrapper the same phase in both
        "unset_registers: coupled",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: [{', '.join(repr(name) for name in clocks)}]",
        "control_rule: off",
        f"constants: {{{', '.join(constants)}}}",
        "hints: ['in/stages']",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.budget}",
        "report_json: report.json",
        "log_file: eqcheck.log",
        "trace_vcd: trace.vcd",
        "liberty_files: [" + ", ".join(f"'{lib}'" for lib in libs) + "]",
    ]
    return "\n".join(lines) + "\n"


def reference_dir(args, tag):
    return Path(args.out).resolve() / "reference" / tag


def prove(args, spec, rtl_dir, work):
    top, parameters, tag = parse_unit(spec)
    reference = reference_dir(args, tag)
    if not (reference / "ref.v").is_file():
        return "ERROR", 0.0, f"no reference of {spec}"
    libs = libraries()
    case_dir = ROOT / args.cases

    shutil.rmtree(work, ignore_errors=True)
    (work / "in").mkdir(parents=True)
    start = time.monotonic()

    # synthesis of the unit, with its stages as hints for the proof
    files = " ".join(str(path) for path in sources(rtl_dir, case_dir))
    command = ["gatesyn", SYNTH_SCRIPT, work / "in", top, " ".join(parameters), files]
    status = run(command, work / "synth.log", env=dict(os.environ, MUTANT_THREADS=str(args.threads)))
    if status != 0 or not (work / "in" / "netlist.v").is_file():
        return "ERROR", time.monotonic() - start, f"synthesis exit {status}, see {work / 'synth.log'}"

    # eqcheck refuses inputs in its own folder, so they lie in in/
    shutil.copy(reference / "ref.v", work / "in" / "ref.v")
    shutil.copy(reference / "ref.v.boxes", work / "in" / "ref.v.boxes")
    (work / "job.yaml").write_text(job_text(top, input_ports(reference / "ref.v", top), libs, args))

    try:
        status = run(["eqcheck", "--config", "job.yaml"], work / "run.log", cwd=work,
                     timeout=args.budget + 600)
    except subprocess.TimeoutExpired:
        return "ERROR", time.monotonic() - start, "eqcheck overran its wall budget by 600 s and was stopped"
    seconds = time.monotonic() - start

    report = {}
    if (work / "report.json").is_file():
        report = json.loads((work / "report.json").read_text())
    verdict = VERDICTS.get(status, "ERROR")
    expected = {"EQUIVALENT": "EQUIVALENT", "NOT EQUIVALENT": "NOT-EQUIVALENT"}.get(verdict)
    if expected and report.get("verdict") != expected:
        return "ERROR", seconds, f"eqcheck exit {status} with report verdict {report.get('verdict')}"
    note = report.get("why", "") if verdict != "EQUIVALENT" else ""
    if verdict == "ERROR":
        tail = (work / "run.log").read_text().strip().splitlines()[-1:] if (work / "run.log").is_file() else []
        note = f"eqcheck exit {status}: " + " ".join(tail)
    return verdict, seconds, note


def combine(verdicts):
    for verdict in ("ERROR", "NOT EQUIVALENT", "UNDECIDED"):
        if verdict in verdicts:
            return verdict
    return "EQUIVALENT"


# reference of a clean unit, and the clean unit proved against it
def command_reference(args):
    top, parameters, tag = parse_unit(args.unit)
    folder = reference_dir(args, tag)
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    command = ["gatesyn", "ref", "--top", top]
    for parameter in parameters:
        command += ["-G", parameter]
    for lib in libraries():
        command += ["--lib", lib]
    command += ["--threads", str(args.threads), "-o", folder / "ref.v", "--findings", folder / "ref.findings"]
    command += sources(ROOT / "rtl", ROOT / args.cases)
    start = time.monotonic()
    status = run(command, folder / "ref.log")
    if status != 0:
        verdict, note = "ERROR", f"reference exit {status}, see {folder / 'ref.log'}"
    else:
        verdict, _, note = prove(args, args.unit, ROOT / "rtl", folder / "clean")
    result = {"unit": args.unit, "verdict": verdict, "seconds": time.monotonic() - start, "note": note}
    (folder / "result.json").write_text(json.dumps(result, indent=1) + "\n")
    print(f"clean {clean_line(result)}", flush=True)
    return 0


# one patch on its own copy of rtl/, its units tried smallest first
def command_mutant(args):
    folder = Path(args.out).resolve() / args.name
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    shutil.copytree(ROOT / "rtl", folder / "rtl")
    attempts = []
    status = run(["patch", "-p1", "-d", folder, "-i", Path(args.patch).resolve()], folder / "patch.log")
    if status != 0:
        attempts.append(("-", "ERROR", 0.0, f"patch exit {status}, see {folder / 'patch.log'}"))
    else:
        for step in args.units.split():
            results = []
            for spec in step.split("+"):
                verdict, seconds, note = prove(args, spec, folder / "rtl", folder / parse_unit(spec)[2])
                results.append((spec, verdict, seconds, note))
                print(f"  {args.name}: {spec} {verdict} after {seconds:.0f} s {note}".rstrip(), flush=True)
            verdict = combine([result[1] for result in results])
            notes = [f"{spec}: {note}" for spec, result_verdict, _, note in results
                     if note and result_verdict == verdict]
            attempts.append((step, verdict, sum(result[2] for result in results), "; ".join(notes[:2])))
            if verdict in ("EQUIVALENT", "ERROR"):
                break

    result = {"name": args.name,
              "attempts": [{"unit": step, "verdict": verdict, "seconds": seconds, "note": note}
                           for step, verdict, seconds, note in attempts]}
    (folder / "result.json").write_text(json.dumps(result, indent=1) + "\n")
    print(mutant_line(result), flush=True)
    return 0


def clean_line(result):
    line = f"{result['unit']:44s} {result['verdict']:16s} {result['seconds']:6.0f} s"
    return line + (f"   {result['note']}" if result["note"] else "")


def step_label(step):
    # lanes of one step differ in their last parameter alone: meq_lane:TAPS=10,LANE=0/1/2
    specs = step.split("+")
    stem = specs[0].rpartition("=")[0] + "="
    if len(specs) > 1 and all(spec.startswith(stem) for spec in specs):
        return stem + "/".join(spec[len(stem):] for spec in specs)
    return step


def mutant_line(result):
    last = result["attempts"][-1]
    total = sum(attempt["seconds"] for attempt in result["attempts"])
    line = f"{result['name']:40s} {step_label(last['unit']):44s} {last['verdict']:16s} {total:6.0f} s"
    earlier = [f"{step_label(a['unit'])} {a['verdict']} {a['seconds']:.0f} s" for a in result["attempts"][:-1]]
    if earlier:
        line += f"   after {'; '.join(earlier)}"
    if last["verdict"] == "ERROR":
        line += f"   {last['note']}"
    return line


def command_summary(args):
    out = Path(args.out).resolve()
    status = 0
    lines = []
    for name in args.names:
        path = out / name / "result.json"
        if path.is_file():
            result = json.loads(path.read_text())
        else:
            result = {"name": name, "attempts": [{"unit": "-", "verdict": "ERROR", "seconds": 0, "note": "no result"}]}
        lines.append(mutant_line(result))
        verdicts = [attempt["verdict"] for attempt in result["attempts"]]
        if "ERROR" in verdicts:
            status = 1
        if name in args.controls and verdicts[-1] != "NOT EQUIVALENT":
            print(f"control {name} gave {verdicts[-1]}, not NOT EQUIVALENT")
            status = 1
    (out / "summary.txt").write_text("\n".join(lines) + "\n")

    # a clean unit that is not proved equal to itself makes the verdicts on it meaningless
    clean = []
    for unit in args.units:
        path = reference_dir(args, parse_unit(unit)[2]) / "result.json"
        if path.is_file():
            result = json.loads(path.read_text())
        else:
            result = {"unit": unit, "verdict": "ERROR", "seconds": 0, "note": "no result"}
        clean.append(clean_line(result))
        if result["verdict"] in ("ERROR", "NOT EQUIVALENT"):
            status = 1
    (out / "clean.txt").write_text("\n".join(clean) + "\n")

    print(f"clean units ({out / 'clean.txt'}):")
    print("\n".join(clean))
    print(f"mutants ({out / 'summary.txt'}):")
    print("\n".join(lines))
    return status


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", default="build/mutant-proofs")
    parser.add_argument("--cases", default="tests/cases/mutants")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--budget", type=int, default=900, help="wall budget of each proof, in seconds")
    commands = parser.add_subparsers(dest="command", required=True)
    reference = commands.add_parser("reference")
    reference.add_argument("--unit", required=True)
    mutant = commands.add_parser("mutant")
    mutant.add_argument("--name", required=True)
    mutant.add_argument("--patch", required=True)
    mutant.add_argument("--units", required=True, help="steps tried in turn; units joined by + form one step")
    summary = commands.add_parser("summary")
    summary.add_argument("--names", nargs="*", default=[])
    summary.add_argument("--controls", nargs="*", default=[])
    summary.add_argument("--units", nargs="*", default=[])
    args = parser.parse_args()
    try:
        return {"reference": command_reference, "mutant": command_mutant, "summary": command_summary}[args.command](args)
    except (OSError, RuntimeError, subprocess.SubprocessError, json.JSONDecodeError) as error:
        print(f"{args.command}: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
