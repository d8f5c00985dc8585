# ---------------------------------------------------------------
# rtl_proof.py: eqcheck jobs and verdicts of the RTL proof
# ---------------------------------------------------------------
import argparse
import json
import pathlib
import re
import shutil
import sys

from eqcheck_job import without_outputs


def job_lines(args, inputs, keys):
    libraries = ", ".join(f"'{lib}'" for lib in args.lib)
    clocks = ", ".join(f"'{clock}'" for clock in args.clock)
    constants = ", ".join(f"{name}: {value}" for name, value in
                          (item.split("=") for item in args.constant))
    lines = ["input_paths:"] + [f"  - {entry}" for entry in inputs] + [
        f"verilog_design1_top: '{args.design}'",
        f"verilog_design2_top: '{args.design}'",
        f"liberty_files: [{libraries}]",
    ] + keys + [
        f"clock: [{clocks}]",
        f"constants: {{{constants}}}",
    ]
    # With several clocks the control rule is turned off, so glitches and
    # crossings are left to timing and the bench.
    if len(args.clock) > 1:
        lines.append("control_rule: off")
    lines += [
        f"budget_wall_s: {args.budget}",
        f"threads: {args.threads}",
        "report_json: report.json",
        "log_file: eqcheck.detail.log",
    ]
    return "\n".join(lines) + "\n"


def write_jobs(args):
    level = pathlib.Path(args.dir)

    # Release netlist against release RTL, registers free
    release = level / "release"
    (release / "in").mkdir(parents=True, exist_ok=True)
    shutil.copytree(args.stages, release / "in" / "stages", dirs_exist_ok=True)
    netlist = pathlib.Path(args.release_netlist).read_text()
    (release / "in" / "candidate.v").write_text(without_outputs(netlist, args.design, args.remove_output))
    (release / "job.yaml").write_text(job_lines(
        args,
        ["['in/reference.v', 'in/reference.v.boxes']", "['in/candidate.v', 'in/reference.v.boxes']"],
        ["mode: replace", "golden_x: free", "coarse_cells: true", "hints: ['in/stages']"]))

    # New netlist against release netlist, register by register
    # Both netlists hold the kit's flip-flops with inverted outputs, so the
    # stored values have one polarity on both sides. Against the word-level
    # RTL the pairing needs polarity either, which eqcheck takes only with
    # plain clocks, and the top's configuration clock passes a mux.
    pairs = level / "pairs"
    (pairs / "in").mkdir(parents=True, exist_ok=True)
    for role, path in (("release", args.release_netlist), ("new", args.new_netlist)):
        text = pathlib.Path(path).read_text()
        (pairs / "in" / f"{role}.v").write_text(without_outputs(text, args.design, args.remove_output))
    (pairs / "job.yaml").write_text(job_lines(args, ["'in/release.v'", "'in/new.v'"], ["registers: paired"]))


# ===============================================================
# Registers of the new RTL alone
# ===============================================================
# A paired job refuses a register without partner. A copy made for load is
# therefore taken out of a third netlist, its output joined to its source's,
# and that netlist is proved against the release netlist register by
# register and against the new netlist with registers free. A source chosen
# wrongly can only make one of these proofs fail.
def base_name(instance):
    return re.sub(r"\$_\w+_$", "", instance)


def flip_flops(text):
    """Flip-flops of a netlist by register name: instance, cell type, pin nets."""
    cells = {}
    for cell, name, pins in re.findall(r"^\s*(\w*DFF\w*)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", text, re.M | re.S):
        instance = name.lstrip("\\")
        cells[base_name(instance)] = (instance, cell, dict(re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", pins)))
    return cells


def write_copies(args):
    level = pathlib.Path(args.dir)
    pairs = level / "pairs"
    status, report = link_result(pairs)
    if status is None or status == 0:
        return 0

    release = flip_flops((pairs / "in" / "release.v").read_text())
    new_text = (pairs / "in" / "new.v").read_text()
    new = flip_flops(new_text)
    copies = sorted(set(new) - set(release))
    if not copies:
        return 0

    # Source: a release register of the same cell type, clock and data net,
    # else the register that eqcheck names as equal to the copy
    merged = {}
    for entry in (report.get("diagnosis") or {}).get("unmatched", []):
        if entry.get("design") == "candidate" and entry.get("cause", "").startswith("merged with "):
            merged[base_name(entry["register"])] = base_name(entry["cause"][len("merged with "):])
    self_merged = [name for name, golden in merged.items() if name == golden and name not in copies]
    sources = {}
    for copy in copies:
        _, cell, nets = new[copy]
        alike = [name for name in release if name in new and new[name][1] == cell
                 and new[name][2].get("CLK") == nets.get("CLK") and new[name][2].get("D") == nets.get("D")]
        if len(alike) == 1:
            sources[copy] = alike[0]
        elif merged.get(copy) in new and merged.get(copy) in release:
            sources[copy] = merged[copy]
    left = [copy for copy in copies if copy not in sources]
    if len(left) == 1 and len(self_merged) == 1:
        sources[left[0]] = self_merged[0]
        left = []

    listing = [f"{copy} <- {sources[copy]}" for copy in copies if copy in sources]
    listing += [f"{copy} <- no source found" for copy in left]
    (level / "copies.txt").write_text("\n".join(listing) + "\n")
    if left:
        return 0

    # Netlist without the copies
    single_text = new_text
    for copy, source in sources.items():
        instance, _, nets = new[copy]
        copy_output = nets.get("QN")
        source_output = new[source][2].get("QN")
        if copy_output is None or source_output is None:
            sys.exit(f"rtl_proof: {copy} or {source} has no QN pin")
        written = instance if re.fullmatch(r"[\w$]+", instance) else "\\" + instance + " "
        pattern = re.compile(r"^\s*\w*DFF\w*\s+" + re.escape(written) + r"\s*\(.*?\);\n", re.M | re.S)
        single_text, count = pattern.subn(f"  assign {copy_output} = {source_output} ;\n", single_text)
        if count != 1:
            sys.exit(f"rtl_proof: no single instance of {instance}")

    single = level / "single"
    (single / "in").mkdir(parents=True, exist_ok=True)
    shutil.copy(pairs / "in" / "release.v", single / "in" / "release.v")
    (single / "in" / "single.v").write_text(single_text)
    (single / "job.yaml").write_text(job_lines(args, ["'in/release.v'", "'in/single.v'"], ["registers: paired"]))

    # Each start of the netlist without copies is one of the new netlist,
    # the one whose copies power up like their sources. With the roles the
    # other way round the copies' own start values leave no relation.
    copied = level / "copies"
    (copied / "in").mkdir(parents=True, exist_ok=True)
    (copied / "in" / "single.v").write_text(single_text)
    shutil.copy(pairs / "in" / "new.v", copied / "in" / "new.v")
    (copied / "job.yaml").write_text(job_lines(args, ["'in/new.v'", "'in/single.v'"], ["mode: replace"]))
    return 0


# ===============================================================
# Verdicts
# ===============================================================
def rtl_registers(reference):
    """Register bits of a gatesyn reference, by the name of their output."""
    text = reference.read_text()
    names = set()
    for kind, parameters, body in re.findall(r"\\\$(\w+)\s+#\((.*?)\)\s*\S+\s*\((.*?)\);", text, re.S):
        if "dff" not in kind:
            continue
        width = int(re.search(r"WIDTH\(32'd(\d+)\)", parameters).group(1))
        output = re.search(r"\.Q\(\s*(\\\S+\s|[A-Za-z_][\w$.]*)\s*\)", body)
        if output is None:
            raise ValueError(f"register with a composite output in {reference}")
        name = output.group(1).strip().lstrip("\\")
        if width == 1:
            names.add(name)
        else:
            names.update(f"{name}[{bit}]" for bit in range(width))
    return names


def link_result(folder):
    status_file = folder / "status"
    report_file = folder / "report.json"
    if not status_file.is_file() or not report_file.is_file():
        return None, None
    return int(status_file.read_text().strip()), json.loads(report_file.read_text())


def brief(names, count=8):
    names = sorted(names)
    listed = ", ".join(names[:count])
    return listed + (f" and {len(names) - count} more" if len(names) > count else "")


def link_problem(folder, title):
    status, report = link_result(folder)
    if report is None:
        return None, f"{title} did not run"
    if status != 0 or report.get("exit_code") != 0 or report.get("verdict") != "EQUIVALENT":
        diagnosis = report.get("diagnosis") or {}
        differing = {entry.get("golden", "?") for entry in diagnosis.get("failing", [])}
        detail = f"; differ: {brief(differing)}" if differing else ""
        return report, f"{title} ended {report.get('verdict')} (exit {status}): {report.get('why', '')}{detail}"
    return report, None


def level_verdict(name, folder):
    problems = []
    _, problem = link_problem(folder / "release", "release netlist against release RTL")
    if problem:
        problems.append(problem)

    # Copies of the new RTL, if the paired proof met any, are proved apart
    copies_file = folder / "copies.txt"
    copies = copies_file.read_text().split("\n") if copies_file.is_file() else []
    copies = [line for line in copies if line]
    unmatched = []
    if copies:
        unmatched = [f"{line} (copy)" for line in copies]
        if any(line.endswith("no source found") for line in copies):
            problems.append("a register of the new RTL alone has no source")
        pairs, problem = link_problem(folder / "single", "new netlist without copies against release netlist")
        if problem:
            problems.append(problem)
        _, problem = link_problem(folder / "copies", "new netlist against itself without copies")
        if problem:
            problems.append(problem)
    else:
        pairs, problem = link_problem(folder / "pairs", "new netlist against release netlist")
        if problem:
            problems.append(problem)
        if pairs is not None:
            unmatched = [f"{entry['register']} ({entry['design']}, {entry['cause']})"
                         for entry in (pairs.get("diagnosis") or {}).get("unmatched", [])]

    paired = 0
    if pairs is not None:
        registers = pairs.get("registers") or {}
        paired = registers.get("paired", 0)
        if not problems and (registers.get("unpaired") != [0, 0] or paired == 0):
            problems.append(f"unpaired registers {registers.get('unpaired')}")

    # Flip-flops and clock gates of the new netlist
    new_netlist = folder / "pairs" / "in" / "new.v"
    flops = gates = 0
    if new_netlist.is_file():
        text = new_netlist.read_text()
        flops = len(flip_flops(text))
        gates = len(re.findall(r"^\s*ICG\w*\s", text, re.M))

    # RTL registers that synthesis leaves out on both sides are proved at
    # the ports alone, so the line names them.
    left_out = set()
    reference = folder / "release" / "in" / "reference.v"
    release_netlist = folder / "release" / "in" / "candidate.v"
    if reference.is_file() and release_netlist.is_file():
        left_out = rtl_registers(reference) - set(flip_flops(release_netlist.read_text()))

    line = (f"{name:9s} {'FAIL' if problems else 'PASS'}  {paired} registers paired by name "
            f"(new netlist: {flops} flip-flops, {gates} clock gates)")
    line += f", unmatched: {brief(unmatched)}" if unmatched else ", none unmatched"
    if left_out:
        line += f"; left out by synthesis on both sides: {brief(left_out)}"
    for problem in problems:
        line += f"; {problem}"
    return not problems, line


def summarize(args):
    passed = True
    for item in args.level:
        name, folder = item.split("=", 1)
        level_passed, line = level_verdict(name, pathlib.Path(folder))
        print(line)
        passed = passed and level_passed
    return 0 if passed else 1


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    jobs = commands.add_parser("jobs")
    jobs.add_argument("--release-netlist", required=True)
    jobs.add_argument("--new-netlist", required=True)
    jobs.add_argument("--stages", required=True)
    copies = commands.add_parser("copies")
    for command in (jobs, copies):
        command.add_argument("--design", required=True)
        command.add_argument("--dir", required=True)
        command.add_argument("--clock", action="append", default=[])
        command.add_argument("--constant", action="append", default=[])
        command.add_argument("--remove-output", action="append", default=[])
        command.add_argument("--lib", action="append", default=[])
        command.add_argument("--budget", type=int, required=True)
        command.add_argument("--threads", type=int, required=True)

    summary = commands.add_parser("summary")
    summary.add_argument("--level", action="append", required=True)

    args = parser.parse_args()
    if args.command == "jobs":
        write_jobs(args)
        return 0
    if args.command == "copies":
        return write_copies(args)
    return summarize(args)


if __name__ == "__main__":
    sys.exit(main())
