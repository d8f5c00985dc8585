# ---------------------------------------------------------------
# break_views.py: bank views copy with four damaged files
# ---------------------------------------------------------------
import argparse
import os
import pathlib
import re
import shutil
import sys


def remove_group(text, header):
    """Removes one Liberty group, from its header to its closing brace."""
    start = text.find(header)
    if start < 0:
        sys.exit(f"break_views: no group {header}")
    depth = 0
    for position in range(text.index("{", start), len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                line_start = text.rfind("\n", 0, start) + 1
                return text[:line_start] + text[position + 1:].lstrip(" ").removeprefix("\n")
    sys.exit(f"break_views: group {header} is not closed")


def replace_once(text, pattern, replacement, name):
    new_text, count = re.subn(pattern, replacement, text, count=1, flags=re.S | re.M)
    if count != 1:
        sys.exit(f"break_views: {name} not found")
    return new_text


def main():
    parser = argparse.ArgumentParser(description="Copies the bank's views and damages four of their files")
    parser.add_argument("--views", required=True, help="folder of the bank's views")
    parser.add_argument("-o", "--output", required=True, help="folder of the damaged copy")
    args = parser.parse_args()

    source = pathlib.Path(args.views).resolve()
    output = pathlib.Path(args.output)
    if not (source / "manifest.txt").is_file():
        sys.exit(f"break_views: {source} holds no manifest")
    shutil.rmtree(output, ignore_errors=True)
    output.mkdir(parents=True)

    # Damaged files
    lef = (source / "pbc_bank.lef").read_text()
    lef = replace_once(lef, r"^  PIN wr_way\[1\]\n.*?^  END wr_way\[1\]\n", "", "LEF pin wr_way[1]")
    liberty = remove_group((source / "pbc_bank_typical.lib").read_text(), 'pin("rd_req_ready")')
    spef = replace_once((source / "pbc_bank_typical.spef").read_text(), r'^\*DESIGN "pbc_bank"$', '*DESIGN ""',
                        "SPEF design line")
    damaged = {
        "pbc_bank.lef": lef,
        "pbc_bank_typical.lib": liberty,
        "pbc_bank_typical.spef": spef,
        "pbc_bank_capture.sdc": "",
    }

    # The other files are linked, not copied, since the GDS and parasitics
    # are large.
    for path in sorted(source.iterdir()):
        if path.name in damaged:
            (output / path.name).write_text(damaged[path.name])
        else:
            os.symlink(path, output / path.name)
    print(f"break_views: {', '.join(damaged)} damaged in {output}")


if __name__ == "__main__":
    main()
