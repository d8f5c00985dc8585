# ---------------------------------------------------------------
# unbalance_chains.py: bank netlist copy with unbalanced chains
# ---------------------------------------------------------------
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "scripts"))
import scan_report  # noqa: E402


def reconnect(text, instance, pin, net):
    """Rewires one pin of one instance in the netlist text."""
    escaped = re.escape("\\" + instance + " ") if re.search(r"[^\w]", instance) else re.escape(instance) + r"\s"
    match = re.search(r"\n\s*\w+\s+" + escaped + r"\s*\((.*?)\);", text, re.S)
    if match is None:
        sys.exit(f"unbalance_chains: no instance {instance}")
    body = match.group(1)
    wanted = "\\" + net + " " if re.search(r"[^\w\[\]]", net) else net
    new_body, count = re.subn(r"\." + pin + r"\((.*?)\)(?=,|\s*$)", f".{pin}({wanted})", body, flags=re.S)
    if count != 1:
        sys.exit(f"unbalance_chains: {instance} has no single pin {pin}")
    return text[:match.start(1)] + new_body + text[match.end(1):]


def main():
    parser = argparse.ArgumentParser(description="Moves the tail of chain 0 behind chain 1")
    parser.add_argument("--bank", required=True)
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--moved", type=int, default=60, help="flops moved from chain 0 to chain 1")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    netlist = scan_report.Netlist(args.bank, scan_report.read_directions(args.lib))
    first, _ = scan_report.trace_chain(netlist, "scan_in[0]", "scan_out[0]")
    second, _ = scan_report.trace_chain(netlist, "scan_in[1]", "scan_out[1]")
    cut = len(first) - args.moved
    kept_last = first[cut - 1][0]
    moved_first = first[cut][0]
    first_last = first[-1][0]
    second_last = second[-1][0]

    # Chain 0 ends at the cut, chain 1 takes the moved flops behind its own.
    output_buffers = []
    for port in ("scan_out[0]", "scan_out[1]"):
        driver, _ = netlist.drivers[port]
        output_buffers.append(driver)
    text = open(args.bank).read()
    text = reconnect(text, output_buffers[0], "A", netlist.pin_net(kept_last, "QN"))
    text = reconnect(text, moved_first, "SI", netlist.pin_net(second_last, "QN"))
    text = reconnect(text, output_buffers[1], "A", netlist.pin_net(first_last, "QN"))
    with open(args.output, "w") as stream:
        stream.write(text)
    print(f"unbalance_chains: chain 0 {len(first)} -> {cut} flops, chain 1 {len(second)} -> "
          f"{len(second) + args.moved} flops, written to {args.output}")


if __name__ == "__main__":
    main()
