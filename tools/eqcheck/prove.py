#!/usr/bin/env python3
# ============================================================================
# prove.py : eqcheck run of a netlist against its RTL
# ============================================================================
import argparse
import os
import re
import shutil
import string
import subprocess
import sys

TOOLS_DIR = os.path.dirname(os.path.abspath(__file__))
GATESYN = os.environ.get("GATESYN", "gatesyn")
EQCHECK = os.environ.get("EQCHECK", "eqcheck")

EXIT_MEANING = {
    1: "not equivalent",
    2: "no answer",
    3: "netlist refused",
    4: "job, library or reference refused",
    5: "eqcheck could not run",
}


def fail(message):
    print(f"prove: {message}")
    sys.exit(1)


def run(command, log_path, cwd=None, timeout=None):
    with open(log_path, "w") as log:
        try:
            return subprocess.run(command, cwd=cwd, stdout=log, stderr=subprocess.STDOUT,
                                  timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            return None


def tail(path, count=20):
    with open(path, errors="replace") as log:
        lines = log.read().splitlines()
    for line in lines[-count:]:
        print(f"  {line}")


# ---------------------------------------------------------------- reference
def write_reference(args, inputs_dir):
    reference = os.path.join(inputs_dir, "ref.v")
    findings = os.path.join(inputs_dir, "ref.findings")
    command = [GATESYN, "ref", "--top", args.top, "--threads", str(args.threads),
               "--findings", findings, "-o", reference]
    for liberty in args.liberty:
        command += ["--lib", liberty]
    for box in args.blackbox:
        command += ["--blackbox", box]
    for port in args.remove_port:
        command += ["--remove-port", port]
    command += args.rtl

    log_path = os.path.join(args.work, "ref.log")
    if run(command, log_path) != 0 or not os.path.isfile(reference):
        tail(log_path)
        fail("no reference written")

    kinds = {}
    with open(findings) as lines:
        for line in lines:
            kind = line.split(" ", 1)[0]
            kinds[kind] = kinds.get(kind, 0) + 1
    if "stop" in kinds:
        fail(f"reference stopped, see {findings}")

    # The job keeps golden_x at free, so an x of the reference never lets a
    # difference pass. These kinds are listed only so that a new one is seen.
    for kind in ("x", "z", "undriven", "latch", "full_case", "parallel_case"):
        if kind in kinds:
            print(f"prove: reference finding {kind}: {kinds[kind]}")
    return reference


# ---------------------------------------------------------------- netlist copy
# The scan outputs leave the module header, and their declarations become
# wires, so the chain ends stay driven but are no longer compared.
def copy_netlist(args, inputs_dir):
    with open(args.netlist) as source:
        text = source.read()

    header = re.search(r"\bmodule\s+" + re.escape(args.top) + r"\s*\((.*?)\);", text, re.S)
    if header is None:
        fail(f"no module {args.top} in {args.netlist}")
    ports = header.group(1)
    body = text[header.end():]

    for port in args.remove_port:
        token = re.compile(r"\s*,\s*\b" + re.escape(port) + r"\b|\b" + re.escape(port) + r"\b\s*,?")
        ports, removed = token.subn("", ports, count=1)
        if removed != 1:
            fail(f"port {port} not in the header of {args.top}")

        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;",
                                 re.M)
        wire = re.compile(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;", re.M)
        if wire.search(body):
            body, changed = declaration.subn("", body, count=1)
        else:
            body, changed = declaration.subn(r"\1wire\2" + port + ";", body, count=1)
        if changed != 1:
            fail(f"no output declaration of {port} in {args.netlist}")

    for pin in args.tie_box_input:
        body = tie_box_input(body, args.blackbox, pin)

    netlist = os.path.join(inputs_dir, "net.v")
    with open(netlist, "w") as copy:
        copy.write(text[:header.start(1)] + ports + ");" + body)
    return netlist


# The RTL ties some inputs of a box low, where the layout wires them, as it
# does the slices' scan_in with the stitched chains. Each connection of such
# a pin on every box instance becomes a constant 0 of its width.
def tie_box_input(body, boxes, pin):
    connection = re.compile(r"\." + re.escape(pin) + r"\s*\(\s*(\{[^}]*\}|[^(){}]*?)\s*\)")
    spans = []
    for box in boxes:
        for instance in re.finditer(r"^\s*" + re.escape(box) + r"\s+\S+\s*\((.*?)\);", body, re.M | re.S):
            found = connection.search(body, instance.start(1), instance.end(1))
            if found is None:
                fail(f"pin {pin} not connected on a {box} instance")
            value = found.group(1)
            if not value.startswith("{"):
                fail(f"pin {pin} of a {box} instance is not connected bit by bit: {value}")
            width = len([bit for bit in value.strip("{}").split(",") if bit.strip()])
            spans.append((found.start(), found.end(), f".{pin}({width}'b0)"))
    if not spans:
        fail(f"no box instance with pin {pin}")

    pieces = []
    position = 0
    for start, end, tie in sorted(spans):
        pieces.append(body[position:start])
        pieces.append(tie)
        position = end
    pieces.append(body[position:])
    print(f"prove: {pin} tied low on {len(spans)} box instances")
    return "".join(pieces)


# ---------------------------------------------------------------- job file
def write_job(args, reference, netlist):
    template_path = os.path.join(TOOLS_DIR, f"{args.top}.yaml")
    with open(template_path) as template:
        text = template.read()
    if "$stages" in text and not args.stages:
        fail(f"the {args.top} job needs the synthesis stages")
    job = string.Template(text)

    def relative(path):
        return os.path.relpath(path, args.work)

    liberty = "[" + ", ".join(f"'{os.path.realpath(path)}'" for path in args.liberty) + "]"
    text = job.substitute(
        reference=relative(reference),
        boxes=relative(reference + ".boxes"),
        netlist=relative(netlist),
        liberty=liberty,
        stages=os.path.realpath(args.stages) if args.stages else "",
        threads=args.threads,
        budget=args.budget,
    )
    job_path = os.path.join(args.work, "job.yaml")
    with open(job_path, "w") as job_file:
        job_file.write(text)
    return job_path


# ---------------------------------------------------------------- proof
def prove(args, job_path):
    log_path = os.path.join(args.work, "eqcheck.out")
    # The tool stops itself at budget_wall_s. The outer limit only catches a
    # run that hangs past it.
    code = run([EQCHECK, "--config", os.path.basename(job_path)], log_path, cwd=args.work,
               timeout=args.budget + 300)

    verdict = ""
    with open(log_path, errors="replace") as log:
        for line in log:
            if "Verdict:" in line:
                verdict = line.split("Verdict:", 1)[1].strip()
    # A bad input passes only on a difference found, never on a run that
    # could not decide.
    if args.expect_difference:
        if code == 1:
            print(f"prove: {args.top} differs from its RTL, as expected: {verdict}")
            return 0
        print(f"prove: {args.top} was expected to differ, but exit {code} "
              f"({EXIT_MEANING.get(code, 'equivalent' if code == 0 else 'stopped')})")
        tail(log_path)
        return 1
    if code == 0:
        print(f"prove: {args.top} proved: {verdict}")
        return 0
    if code is None:
        print(f"prove: {args.top} not proved: stopped after {args.budget + 300} s")
    else:
        print(f"prove: {args.top} not proved, exit {code} ({EXIT_MEANING.get(code, 'unknown')})")
    tail(log_path)
    return 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--stages", default="")
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--blackbox", action="append", default=[])
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--tie-box-input", action="append", default=[])
    parser.add_argument("--expect-difference", action="store_true")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--budget", type=int, default=900)
    parser.add_argument("rtl", nargs="+")
    args = parser.parse_args()

    # eqcheck refuses paths through a symbolic link and inputs in its own
    # folder, so it runs in the real folder with the inputs one level below.
    args.work = os.path.realpath(args.work)
    for path in [args.netlist] + args.liberty + args.rtl:
        if not os.path.exists(path):
            fail(f"missing input {path}")
    if args.stages and not os.path.isdir(args.stages):
        fail(f"missing stages {args.stages}")
    inputs_dir = os.path.join(args.work, "inputs")
    shutil.rmtree(inputs_dir, ignore_errors=True)
    os.makedirs(inputs_dir)
    for stale in ("job.yaml", "eqcheck.out", "eqcheck.log", "report.json", "difference.vcd"):
        if os.path.exists(os.path.join(args.work, stale)):
            os.remove(os.path.join(args.work, stale))

    reference = write_reference(args, inputs_dir)
    netlist = copy_netlist(args, inputs_dir)
    job_path = write_job(args, reference, netlist)
    return prove(args, job_path)


if __name__ == "__main__":
    sys.exit(main())
