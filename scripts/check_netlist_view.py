#!/usr/bin/env python3
"""Check that every name the top-level bench reads below dut exists in the netlist run's top.

The netlist smoke test builds the whole top-level bench against tb/netlist/netlist_top.sv, whose
kinabalu_top declares stand-ins for the internal names the tests read. A test that reads a name
the stand-ins lack stops the netlist build, which only make netlist-smoke and make release run.
This check resolves each dut.a.b.c path of the bench in the stand-in modules: every part but the
last must name an instance, and the path ends at the first part that names a declared signal or
port (what follows is a struct field).
"""
import argparse
import glob
import re
import sys

IDENT = r"[A-Za-z_][A-Za-z0-9_]*"
DECL_TYPES = r"(?:logic|wire|bit|int|\w+_t)"
BENCH_FILES = ["tb/top/tb_top.sv", "tb/top/port_reset_checks.sv"] + ["tb/top/*.svh"]


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def split_top(text):
    """Splits on commas outside brackets, braces and parentheses."""
    parts, depth, current = [], 0, ""
    for char in text:
        if char in "([{":
            depth += 1
        elif char in ")]}":
            depth -= 1
        if char == "," and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += char
    parts.append(current)
    return parts


def declared_names(text):
    """Signal and port names of one module's text: each declaration's names before any '='."""
    names = set()
    pattern = re.compile(r"(?:^|[;(,])\s*(?:input|output|inout)?\s*" + DECL_TYPES +
                         r"\s*(?:\[[^\]]*\]\s*)*([^;()]*?)(?=;|\)\s*;|,\s*(?:input|output|inout)\b|\n\s*\))",
                         re.S | re.M)
    for match in pattern.finditer(text):
        for part in split_top(match.group(1)):
            name = re.match(r"\s*(" + IDENT + r")", part)
            if name:
                names.add(name.group(1))
    return names


def parse_modules(text):
    """Module name -> (declared names, {instance name: module type})."""
    modules = {}
    for match in re.finditer(r"\bmodule\s+(" + IDENT + r")(.*?)\bendmodule\b", text, flags=re.S):
        body = match.group(2)
        instances = {inst: kind for kind, inst in
                     re.findall(r"^\s*(" + IDENT + r")\s+(" + IDENT + r")\s*\(", body, flags=re.M)
                     if kind not in ("module", "function", "task", "if", "for", "assign", "initial")}
        modules[match.group(1)] = (declared_names(body), instances)
    return modules


def bench_paths(files):
    paths = {}
    for name in files:
        with open(name) as handle:
            text = strip_comments(handle.read())
        for path in re.findall(r"\bdut\.(" + IDENT + r"(?:\." + IDENT + r")*)", text):
            paths.setdefault(path, name)
    return paths


def resolve(path, modules, top):
    module = top
    for part in path.split("."):
        names, instances = modules[module]
        if part in instances:
            if instances[part] not in modules:
                return f"instance {part} is a {instances[part]}, which the netlist top does not define"
            module = instances[part]
            continue
        if part in names:
            return None
        return f"{part} is not declared in {module}"
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--view", default="tb/netlist/netlist_top.sv")
    parser.add_argument("--bench", nargs="+", default=None, help="bench files (default: the top-level bench)")
    args = parser.parse_args()

    files = args.bench or sorted(f for pattern in BENCH_FILES for f in glob.glob(pattern))
    if not files:
        print("FAIL check_netlist_view: no bench files found")
        return 1
    with open(args.view) as handle:
        modules = parse_modules(strip_comments(handle.read()))
    if "kinabalu_top" not in modules:
        print(f"FAIL check_netlist_view: no module kinabalu_top in {args.view}")
        return 1

    paths = bench_paths(files)
    if not paths:
        print("FAIL check_netlist_view: the bench names nothing below dut, so the parser read nothing")
        return 1
    problems = [(path, source, resolve(path, modules, "kinabalu_top")) for path, source in sorted(paths.items())]
    problems = [p for p in problems if p[2]]
    for path, source, why in problems:
        print(f"FAIL dut.{path} ({source}): {why}")
    if problems:
        print(f"FAIL check_netlist_view: {len(problems)} of {len(paths)} names not in the netlist top")
        return 1
    print(f"PASS check_netlist_view: {len(paths)} names below dut, all declared in {args.view}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
