#!/usr/bin/env python3
# Banned cell check

import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from restricted_views import banned_entry

DECLARATIONS = {
    "input", "output", "inout", "wire", "reg", "tri", "wand", "wor", "supply0", "supply1",
    "assign", "parameter", "localparam", "defparam", "genvar", "integer", "logic",
}

IDENTIFIER = r"(?:[A-Za-z_][\w$]*|\\\S+)"
INSTANCE = re.compile(
    r"(%s)\s*(?:#\s*\(.*\))?\s*(%s)\s*(?:\[[^\]]*\])?\s*\((.*)\)" % (IDENTIFIER, IDENTIFIER), re.S)


class ParseError(Exception):
    pass


def plain(name):
    return name[1:] if name.startswith("\\") else name


COMMENT = re.compile(r"(\\\S+)|//[^\n]*|/\*.*?\*/|\(\*(?!\)).*?\*\)", re.S)


def strip_verilog_comments(text):
    # keep escaped names whole, since they may hold comment characters
    text = COMMENT.sub(lambda match: match.group(1) or " ", text)
    if "/*" in text or "(*" in text.replace("(*)", ""):
        raise ParseError("unterminated comment or attribute")
    return text


def verilog_instances(path):
    with open(path, errors="replace") as handle:
        text = handle.read()
    text = strip_verilog_comments(text)
    text = re.sub(r"^\s*`.*$", "", text, flags=re.M)
    found = []
    modules = 0
    rest = text
    while True:
        match = re.search(r"\bmodule\s+(%s)" % IDENTIFIER, rest)
        if not match:
            if rest.strip():
                raise ParseError(f"text outside a module: {rest.strip()[:60]!r}")
            break
        if rest[:match.start()].strip():
            raise ParseError(f"text outside a module: {rest[:match.start()].strip()[:60]!r}")
        module = plain(match.group(1))
        end = re.search(r"\bendmodule\b", rest[match.end():])
        if not end:
            raise ParseError(f"module {module} has no endmodule")
        body = rest[match.end():match.end() + end.start()]
        rest = rest[match.end() + end.end():]
        modules += 1
        statements = body.split(";")
        if statements[-1].strip():
            raise ParseError(f"module {module} ends without ';': {statements[-1].strip()[:60]!r}")
        # the first statement is the port list
        for statement in statements[1:-1]:
            statement = statement.strip()
            if not statement:
                continue
            keyword = statement.split(None, 1)[0]
            if keyword in DECLARATIONS:
                continue
            instance = INSTANCE.fullmatch(statement)
            if not instance:
                raise ParseError(f"module {module}: not a declaration or an instance: {statement[:60]!r}")
            found.append((plain(instance.group(1)), f"{module}/{plain(instance.group(2))}"))
    if modules == 0:
        raise ParseError("no module")
    return found


def def_instances(path):
    with open(path, errors="replace") as handle:
        text = handle.read()
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    if not design or not re.search(r"^\s*END\s+DESIGN\b", text, re.M):
        raise ParseError("no DESIGN ... END DESIGN")
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS\b", text, re.M | re.S)
    if not section:
        if re.search(r"^\s*COMPONENTS\b", text, re.M):
            raise ParseError("COMPONENTS without END COMPONENTS")
        return []
    found = []
    for statement in section.group(2).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            raise ParseError(f"bad component: {statement[:60]!r}")
        found.append((words[2], words[1]))
    if len(found) != int(section.group(1)):
        raise ParseError(f"COMPONENTS says {section.group(1)}, found {len(found)}")
    return found


GDS_READER = r"""
import sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
if layout.cells() == 0:
    sys.exit("no cell")
for cell in layout.each_cell():
    for instance in cell.each_inst():
        count = instance.na * instance.nb if instance.is_regular_array() else 1
        place = instance.dcplx_trans.disp
        print(instance.cell.name, cell.name, count, f"{place.x:.3f}", f"{place.y:.3f}")
"""


def gds_instances(path):
    python = os.environ.get("PYTHON_EXE", sys.executable)
    result = subprocess.run([python, "-c", GDS_READER, path], capture_output=True, text=True)
    if result.returncode != 0:
        raise ParseError(f"klayout could not read it: {result.stderr.strip()[-200:]}")
    found = []
    for line in result.stdout.splitlines():
        master, parent, count, x, y = line.split()
        # klayout renames a cell that is merged twice as NAME$1
        master = re.sub(r"\$\d+$", "", master)
        found.extend([(master, f"{parent}/{master} at ({x}, {y})")] * int(count))
    return found


def read(path):
    lower = path.lower()
    if lower.endswith((".v", ".vg", ".sv")):
        return verilog_instances(path)
    if lower.endswith(".def"):
        return def_instances(path)
    if lower.endswith((".gds", ".gds2", ".gdsii", ".oas")):
        return gds_instances(path)
    raise ParseError("unknown kind of file (Verilog .v, DEF .def or GDS .gds)")


def main():
    parser = argparse.ArgumentParser(description="Fail on any instance of a banned cell in netlists, DEF and GDS.")
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    total = 0
    banned = 0
    failed = False
    for path in args.files:
        print(f"reading {path}")
        try:
            if not os.path.isfile(path):
                raise ParseError("no such file")
            instances = read(path)
        except (ParseError, OSError, UnicodeDecodeError) as error:
            print(f"  error: {path}: {error}")
            failed = True
            continue
        if not instances:
            print(f"  error: {path}: no instance to check")
            failed = True
            continue
        hits = [(master, name) for master, name in instances if banned_entry(master)]
        for master, name in hits:
            print(f"  banned: {name} ({master}, listed as {banned_entry(master)})")
        print(f"  {len(instances)} instances, {len(hits)} banned")
        total += len(instances)
        banned += len(hits)

    if failed or banned:
        unread = " and files that could not be checked" if failed else ""
        print(f"BANNED CELLS FAILED: {banned} banned instances{unread}")
        sys.exit(1)
    print(f"banned cells: none in {total} instances of {len(args.files)} files")


if __name__ == "__main__":
    main()
