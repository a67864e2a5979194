#!/usr/bin/env python3
# Equivalence job set-up

import argparse
import gzip
import re
import shutil
import string
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
CELL = re.compile(r"^\s*([A-Za-z_]\w*)\s+\\?\S+\s*\(", re.MULTILINE)
SCAN_CELL = re.compile(r"^SDF")
PHYSICAL_CELL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
WEAK_FINDINGS = ("x", "undriven", "full_case", "parallel_case")
NEEDED_KEY = re.compile(r"^#\s*the job needs\s+(\w+):\s*(\S.*?)\s*$")


def say(text):
    print(f"eqcheck-prepare: {text}", flush=True)


def fail(text):
    print(f"eqcheck-prepare: ERROR: {text}", file=sys.stderr, flush=True)
    sys.exit(1)


def strip_ports(text, ports):
    # Turn each named output of the top into a plain wire
    header = re.compile(r"(module\s+\w+\s*\()(.*?)(\);)", re.DOTALL)
    for port in ports:
        match = header.search(text)
        names = [name.strip() for name in match.group(2).split(",")]
        if port not in names:
            fail(f"port {port} is not in the netlist header")
        names.remove(port)
        text = text[:match.start(2)] + ", ".join(names) + text[match.end(2):]
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?" + re.escape(port) + r"\s*;)", re.MULTILINE)
        text, count = declaration.subn(r"\1wire\2", text, count=1)
        if count != 1:
            fail(f"no output declaration of {port} in the netlist")
    return text


def read_hints(hints):
    # Take the keys that the hints ask of the job, and refuse any other note
    index = hints / "hints.lec"
    if not index.is_file():
        fail(f"no hints.lec in {hints}")
    needed = {}
    for line in index.read_text().splitlines():
        if not line.startswith("#") or line.startswith("# generated-by:"):
            continue
        match = NEEDED_KEY.match(line)
        if not match:
            fail(f"{index} holds a note that the job cannot follow: {line}")
        needed[match.group(1)] = match.group(2)
    return needed


def set_key(job, key, value):
    # Replace the key's line of the job, or add one
    line = re.compile(rf"^{re.escape(key)}:.*$", re.MULTILINE)
    if line.search(job):
        return line.sub(lambda match: f"{key}: {value}", job, count=1)
    return job + f"{key}: {value}\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--synth", required=True, help="command that writes the reference")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--run-dir", required=True)
    parser.add_argument("--stages", required=True)
    parser.add_argument("--hints", help="folder of write_hints, which holds the stages too")
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--clock", nargs="+", required=True)
    parser.add_argument("--scan-outputs", nargs="*", default=[])
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--lanes", default="")
    parser.add_argument("--threads", type=int, default=6)
    parser.add_argument("--budget", type=int, default=3600)
    args = parser.parse_args()

    netlist = Path(args.netlist)
    stages = Path(args.stages)
    if not netlist.is_file():
        fail(f"no netlist at {netlist}")
    if not stages.is_dir():
        fail(f"no synthesis stages at {stages}")
    hints = Path(args.hints) if args.hints else None
    if hints and not hints.is_dir():
        fail(f"no equivalence hints at {hints}")
    needed = read_hints(hints) if hints else {}

    # Start from an empty folder, resolved past any link
    run_dir = Path(args.run_dir).resolve()
    inputs = run_dir / "in"
    if run_dir.exists():
        shutil.rmtree(run_dir)
    inputs.mkdir(parents=True)
    say(f"job folder {run_dir}")

    # Find scan flops and cells without logic
    text = netlist.read_text()
    kinds = set(CELL.findall(text)) - {"module"}
    scan = any(SCAN_CELL.match(kind) for kind in kinds)
    physical = sorted(kind for kind in kinds if PHYSICAL_CELL.match(kind))
    say(f"netlist {netlist}: {'scan flops found' if scan else 'no scan flops'}")

    # Write the reference from the RTL
    command = args.synth.split() + ["ref", "--top", args.top, "-o", str(inputs / "ref.v"),
                                    "--findings", str(inputs / "ref.findings")]
    for lib in args.lib:
        command += ["--lib", lib]
    if args.lanes:
        command += ["-G", f"LANES={args.lanes}"]
    if scan:
        for port in args.scan_outputs:
            command += ["--remove-port", port]
    command += args.rtl
    say("writing the reference")
    result = subprocess.run(command, capture_output=True, text=True)
    (run_dir / "reference.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not (inputs / "ref.v").is_file():
        sys.stderr.write(result.stderr)
        fail(f"reference not written (exit {result.returncode}), see {run_dir / 'reference.log'}")

    # Let an x of the RTL take any value only where the RTL holds one
    findings = [line.split() for line in (inputs / "ref.findings").read_text().splitlines()]
    weak = sorted({words[0] for words in findings if words and words[0] in WEAK_FINDINGS})
    golden_x = "dont_care" if weak else "free"
    say(f"reference findings {', '.join(weak) if weak else 'hold no x'}: golden_x {golden_x}")

    # Copy the netlist, without the scan outputs once chains exist
    if scan:
        text = strip_ports(text, args.scan_outputs)
        say(f"removed {', '.join(args.scan_outputs)} from the netlist copy")
    (inputs / f"{args.top}.v").write_text(text)

    # Guide the search by the hints where synthesis wrote them, else by the stages
    if hints:
        shutil.copytree(hints, inputs / "hints")
        guide = "in/hints"
        say(f"hints from {hints}")
    else:
        shutil.copytree(stages, inputs / "stages")
        guide = "in/stages"

    # Unpack the Liberty files next to the job
    liberty = []
    for lib in args.lib:
        source = Path(lib)
        target = inputs / "lib" / source.name.removesuffix(".gz")
        target.parent.mkdir(exist_ok=True)
        opener = gzip.open if source.suffix == ".gz" else open
        with opener(source, "rb") as reader, open(target, "wb") as writer:
            shutil.copyfileobj(reader, writer)
        liberty.append(f"'{target.relative_to(run_dir)}'")

    # Fill in the job
    extra = ""
    if scan:
        extra += f"constants: {{{args.scan_enable}: 0}}\n"
    if physical:
        extra += f"ignored_cells: [{', '.join(physical)}]\n"
        say(f"ignoring cells without logic: {', '.join(physical)}")
    template = string.Template((HERE / "job.yaml.in").read_text())
    job = template.substitute(
        top=args.top,
        liberty=", ".join(liberty),
        golden_x=golden_x,
        clocks=", ".join(f"'{clock}'" for clock in args.clock),
        hints=f"'{guide}'",
        threads=args.threads,
        budget=args.budget,
    ) + extra
    for key, value in needed.items():
        job = set_key(job, key, value)
        say(f"the hints need {key}: {value}")
    (run_dir / "job.yaml").write_text(job)
    say(f"wrote {run_dir / 'job.yaml'}")


if __name__ == "__main__":
    main()
