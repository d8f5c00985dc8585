# ---------------------------------------------------------------
# eqcheck_job.py: eqcheck job and candidate netlist for one level
# ---------------------------------------------------------------
import argparse
import pathlib
import re
import sys


def without_outputs(text, design, outputs):
    """Turns the named outputs of the design's module into internal wires."""
    header = re.search(r"\bmodule\s+" + re.escape(design) + r"\s*\((.*?)\);", text, re.S)
    if header is None:
        sys.exit(f"eqcheck_job: no module {design} in the netlist")
    body_start = header.end()
    body_end = text.index("endmodule", body_start)
    ports = [port.strip() for port in header.group(1).split(",")]
    for name in outputs:
        if name not in ports:
            sys.exit(f"eqcheck_job: {design} has no port {name}")
    kept = ", ".join(port for port in ports if port not in outputs)
    body = text[body_start:body_end]
    for name in outputs:
        declaration = re.compile(r"\boutput\s+((\[[^\]]+\]\s*)?)" + re.escape(name) + r"\s*;")
        body, count = declaration.subn(r"wire \1" + name + ";", body)
        if count != 1:
            sys.exit(f"eqcheck_job: no single output declaration of {name}")
    return (text[:header.start()] + f"module {design} ({kept});" + body + text[body_end:])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--dir", required=True)
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--constant", action="append", default=[])
    parser.add_argument("--remove-output", action="append", default=[])
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--budget", type=int, required=True)
    parser.add_argument("--threads", type=int, required=True)
    args = parser.parse_args()

    folder = pathlib.Path(args.dir)
    netlist = pathlib.Path(args.netlist).read_text()
    (folder / "in" / "candidate.v").write_text(without_outputs(netlist, args.design, args.remove_output))

    constants = ", ".join(f"{name}: {value}" for name, value in
                          (item.split("=") for item in args.constant))
    libraries = ", ".join(f"'{lib}'" for lib in args.lib)
    clocks = ", ".join(f"'{clock}'" for clock in args.clock)
    job = [
        "input_paths:",
        "  - ['in/reference.v', 'in/reference.v.boxes']",
        "  - ['in/candidate.v', 'in/reference.v.boxes']",
        f"verilog_design1_top: '{args.design}'",
        f"verilog_design2_top: '{args.design}'",
        f"liberty_files: [{libraries}]",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: [{clocks}]",
        f"constants: {{{constants}}}",
        "hints: ['in/stages']",
        f"budget_wall_s: {args.budget}",
        f"threads: {args.threads}",
        "report_json: report.json",
        "log_file: eqcheck.detail.log",
    ]
    (folder / "job.yaml").write_text("\n".join(job) + "\n")


if __name__ == "__main__":
    main()
