#!/usr/bin/env python3
"""Planted faults: draw rows into the fault table, or run every row in its own copy of the tree."""
import argparse
import concurrent.futures
import csv
import difflib
import fnmatch
import json
import os
import random
import re
import shutil
import signal
import subprocess
import sys

import run_checks

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TABLE = "tests/planted_faults.csv"
MANIFEST = "tests/checks.txt"
NETLIST = "build/synth/kinabalu_top.json"
FAULT_DIR = "build/faults"
IODB = os.path.join(os.environ.get("TRELLIS_DB", "/usr/local/share/trellis/database"),
                    "ECP5", "LFE5U-85F", "iodb.json")
COLUMNS = ["id", "file", "line", "anchor", "operator", "original", "mutated", "occurrence", "checks", "status"]
SIMILARITY = 0.75

# Operators, one textual rule each
OPERATORS = {
    "relational": "flip one relational operator: == and != swap, < to >=, >= to <, > to <=, <= to >",
    "logical":    "swap one binary && with || or the reverse",
    "bitwise":    "swap one binary & with | or the reverse, ^ to |",
    "constant":   "add one to an integer literal outside a bit select or cast width, keeping base and size",
    "negate":     "negate the condition of an if written on one line: if (c) to if (!(c))",
    "ternary":    "swap the two branches of a ?: whose branches end on the line",
    "stuck_zero": "replace the right-hand side of an assignment that ends on the line with '0",
    "frequency":  "divide the value of a FREQUENCY constraint by 10",
    "locate":     "move a LOCATE to a free ball of the same bank (an A or C ball for LVDS)",
    "io_type":    "change IO_TYPE from LVDS or LVCMOS33 to LVCMOS25, or from LVCMOS25 to LVCMOS33",
}

# Checks that cover each file, and the command that shows a mutated copy still builds
BUILD_FIFO = ("verilator --lint-only -Wno-fatal -Wno-lint -Wno-style "
              "-f rtl/cells/asic.f -f rtl/cells/common.f --top-module async_fifo")
BUILD_CORE = ("verilator --lint-only -Wno-fatal -Wno-lint -Wno-style rtl/pkg/kinabalu_pkg.sv "
              "-f rtl/cells/asic.f -f rtl/cells/common.f -f rtl/core/front.f -f rtl/core/back.f "
              "--top-module line_core")
BUILD_ETH = ("verilator --lint-only -Wno-fatal -Wno-lint -Wno-style rtl/pkg/kinabalu_pkg.sv "
             "-f rtl/cells/asic.f -f rtl/cells/common.f sim/ecp5/ODDRX1F.v -f rtl/eth/files.f --top-module profile_tx")
BUILD_LPF = ("nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json {netlist} "
             "--lpf constraints/kinabalu.lpf --pack-only --log build/pack.log")
COVERAGE = [
    ("rtl/cells/common/async_fifo.sv",      ["cells_async_fifo_asic"], BUILD_FIFO),
    ("rtl/cells/common/fifo_reset_side.sv", ["cells_async_fifo_asic"], BUILD_FIFO),
    ("rtl/core/peak_width.sv",              ["core_width_unit"], BUILD_CORE),
    ("rtl/core/*.sv",                       ["core_ref_slant", "core_ref_flat_ramp"], BUILD_CORE),
    ("rtl/eth/profile_mac.sv",              ["eth_units"], BUILD_ETH),
    ("constraints/kinabalu.lpf",            ["lpf_check"], BUILD_LPF),
]

# The manifest runs the constraint check through make, which would synthesize the copy
# again. Each copy runs it directly on the main tree's netlist instead.
OVERRIDES = {"lpf_check": "$PYTHON scripts/check_lpf.py --netlist {netlist}"}


def coverage(path):
    for pattern, checks, build in COVERAGE:
        if fnmatch.fnmatch(path, pattern):
            return checks, build
    return None, None


# SystemVerilog tokens

TOKEN = re.compile(r"""
    (?P<ws>\s+)
  | (?P<num>\d+\s*'[sS]?[bBoOdDhH][0-9a-fA-F_xXzZ?]+|'[sS]?[bBoOdDhH][0-9a-fA-F_xXzZ?]+|\d[\d_]*(?:\.\d+)?)
  | (?P<fill>'[01xzXZ])
  | (?P<id>[A-Za-z_$][A-Za-z0-9_$]*)
  | (?P<op>===|!==|==\?|!=\?|==|!=|<=|>=|&&|\|\||<<<|>>>|<<|>>|->|\+\+|--|\+=|-=|::|\*\*|~&|~\||~\^|\^~|.)
""", re.VERBOSE)

DECLARATION = re.compile(
    r"^(module|endmodule|package|endpackage|import|export|input|output|inout|logic|wire|reg|bit|byte|"
    r"int|integer|shortint|longint|genvar|localparam|parameter|typedef|struct|union|enum|function|"
    r"endfunction|task|endtask|automatic|static|var|signed|unsigned|interface|modport)\b"
    r"|^\w+_t\b|^\w+::\w+_t\b")
SKIPPED = re.compile(r'"|^`|^(assert|assume|cover|property|sequence|initial|final)\b|\$(display|error|fatal|warning|info)')
OPERAND_END = {"id", "num", "fill"}
RELATIONAL = {"==": "!=", "!=": "==", "<": ">=", ">=": "<", ">": "<=", "<=": ">"}
BITWISE = {"&": "|", "|": "&", "^": "|"}
LOGICAL = {"&&": "||", "||": "&&"}
OPEN, CLOSE = "([{", ")]}"


def tokenize(code):
    tokens = []
    stack = []
    for match in TOKEN.finditer(code):
        kind = match.lastgroup
        text = match[0]
        if kind == "ws":
            continue
        if text in CLOSE and stack:
            stack.pop()
        tokens.append({"kind": kind, "text": text, "start": match.start(), "end": match.end(),
                       "depth": len(stack), "selected": "[" in stack})
        if text in OPEN:
            stack.append(text)
    return tokens


def strip_sv(line, in_block):
    """Code part of one line, with block comments tracked across lines."""
    code = ""
    rest = line
    while rest:
        if in_block:
            end = rest.find("*/")
            if end < 0:
                return code, True
            rest = rest[end + 2:]
            in_block = False
            code += " "
            continue
        start_line = rest.find("//")
        start_block = rest.find("/*")
        if start_block >= 0 and (start_line < 0 or start_block < start_line):
            code += rest[:start_block]
            rest = rest[start_block + 2:]
            in_block = True
            continue
        code += rest if start_line < 0 else rest[:start_line]
        break
    return code.rstrip(), in_block


def assignment_ops(tokens):
    """Indices of depth-0 assignment operators; the first depth-0 <= is one unless an = came first."""
    found = []
    for index, token in enumerate(tokens):
        if token["depth"] != 0:
            continue
        if token["text"] == "=":
            found.append(index)
        elif token["text"] == "<=" and not found:
            found.append(index)
    return found


def neighbour_span(tokens, index):
    first = max(index - 1, 0)
    last = min(index + 1, len(tokens) - 1)
    return tokens[first]["start"], tokens[last]["end"]


def bump_literal(text):
    match = re.fullmatch(r"(\d+)?\s*'([sS]?)([bBoOdDhH])([0-9a-fA-F_]+)", text)
    if match:
        size, signed, base, digits = match.groups()
        radix = {"b": 2, "o": 8, "d": 10, "h": 16}[base.lower()]
        value = int(digits.replace("_", ""), radix) + 1
        if size and value >= 1 << int(size):
            return None
        body = {2: "{:b}", 8: "{:o}", 10: "{:d}", 16: "{:x}"}[radix].format(value)
        width = len(digits.replace("_", ""))
        if radix != 10:
            body = body.zfill(width)
        if digits.isupper():
            body = body.upper()
        return f"{size or ''}'{signed}{base}{body}"
    if re.fullmatch(r"\d[\d_]*", text):
        return str(int(text.replace("_", "")) + 1)
    return None


def sv_sites(code):
    """Every (operator, start, end, mutated text) that applies to one line of code."""
    tokens = tokenize(code)
    sites = []
    assigns = assignment_ops(tokens)

    # operators on one token
    for index, token in enumerate(tokens):
        text = token["text"]
        previous = tokens[index - 1] if index else None
        binary = previous is not None and (previous["kind"] in OPERAND_END or previous["text"] in CLOSE)
        mutated = None
        if text in RELATIONAL and not (text == "<=" and index in assigns):
            operator, mutated = "relational", RELATIONAL[text]
        elif text in LOGICAL:
            operator, mutated = "logical", LOGICAL[text]
        elif text in BITWISE and binary:
            operator, mutated = "bitwise", BITWISE[text]
        elif token["kind"] == "num" and not token["selected"] and not (
                index + 1 < len(tokens) and tokens[index + 1]["text"] == "'"):
            bumped = bump_literal(text)
            if bumped:
                operator, mutated = "constant", bumped
        if mutated:
            start, end = neighbour_span(tokens, index)
            fragment = code[start:end]
            sites.append((operator, start, end,
                          fragment[:token["start"] - start] + mutated + fragment[token["end"] - start:]))

    # negated if conditions
    for index, token in enumerate(tokens):
        if token["text"] == "if" and index + 1 < len(tokens) and tokens[index + 1]["text"] == "(":
            close = matching(tokens, index + 1)
            if close is not None:
                open_token, close_token = tokens[index + 1], tokens[close]
                inner = code[open_token["end"]:close_token["start"]]
                sites.append(("negate", token["start"], close_token["end"],
                              code[token["start"]:open_token["end"]] + "!(" + inner + ")" + ")"))

    # swapped ternary branches
    for index, token in enumerate(tokens):
        if token["text"] != "?":
            continue
        depth = token["depth"]
        nested = 0
        colon = end = None
        for later in range(index + 1, len(tokens)):
            other = tokens[later]
            if other["depth"] < depth or (other["depth"] == depth and other["text"] in ";,"):
                end = later
                break
            if other["depth"] != depth:
                continue
            if other["text"] == "?":
                nested += 1
            elif other["text"] == ":":
                if nested:
                    nested -= 1
                elif colon is None:
                    colon = later
        if colon is None or end is None or end == colon + 1:
            continue
        true_branch = code[token["end"]:tokens[colon]["start"]].strip()
        false_branch = code[tokens[colon]["end"]:tokens[end]["start"]].strip()
        if true_branch == false_branch:
            continue
        stop = tokens[end - 1]["end"]
        sites.append(("ternary", token["start"], stop, f"? {false_branch} : {true_branch}"))

    # stuck-at zero right-hand sides
    if assigns:
        index = assigns[0]
        end = next((later for later in range(index + 1, len(tokens))
                    if tokens[later]["depth"] == 0 and tokens[later]["text"] == ";"), None)
        if end is not None and end > index + 1:
            rhs = code[tokens[index]["end"]:tokens[end]["start"]].strip()
            if not re.fullmatch(r"'0|0+|\d*\s*'[sS]?[bBdDhHoO]0+", rhs):
                sites.append(("stuck_zero", tokens[index]["start"], tokens[end]["end"],
                              f"{tokens[index]['text']} '0;"))
    return sites


def matching(tokens, index):
    depth = tokens[index]["depth"]
    for later in range(index + 1, len(tokens)):
        if tokens[later]["depth"] == depth and tokens[later]["text"] in CLOSE:
            return later
    return None


# LPF lines

class PinContext:
    """Balls in use and the package data, for moving a LOCATE inside its bank."""

    def __init__(self, tree, lpf_lines):
        with open(IODB) as handle:
            iodb = json.load(handle)
        meta = {(m["row"], m["col"], m["pio"]): m for m in iodb["pio_metadata"]}
        self.balls = {}
        for ball, site in iodb["packages"]["CABGA756"].items():
            info = meta.get((site["row"], site["col"], site["pio"]))
            if info is not None:
                self.balls[ball] = (info["bank"], site["row"], site["col"], site["pio"])
        self.used = set()
        standards = {}
        for line in lpf_lines:
            match = re.search(r'IOBUF PORT "([^"]+)".*IO_TYPE=(\w+)', line)
            if match:
                standards[match[1]] = match[2]
        self.locates = {}
        for line in lpf_lines:
            match = re.search(r'LOCATE COMP "([^"]+)" SITE "([^"]+)"', line)
            if match:
                self.locates[match[1]] = match[2]
        pins_path = os.path.join(tree, "constraints/pins.csv")
        if os.path.exists(pins_path):
            with open(pins_path) as handle:
                for row in csv.DictReader(line for line in handle if not line.startswith("#")):
                    self.locates.setdefault(row["port"], row["ball"])
                    standards.setdefault(row["port"], row["io_type"])
        self.standards = standards
        for port, ball in self.locates.items():
            self.used.add(ball)
            if standards.get(port) == "LVDS":
                mate = self.mate(ball)
                if mate:
                    self.used.add(mate)

    def mate(self, ball):
        if ball not in self.balls:
            return None
        _, row, col, pio = self.balls[ball]
        pair = {"A": "B", "C": "D"}.get(pio)
        return next((b for b, v in self.balls.items() if v[1:] == (row, col, pair)), None)

    def free_balls(self, port, ball):
        if ball not in self.balls:
            return []
        bank = self.balls[ball][0]
        lvds = self.standards.get(port) == "LVDS"
        free = []
        for other, (other_bank, _, _, pio) in sorted(self.balls.items()):
            if other_bank != bank or other in self.used:
                continue
            if lvds and (pio not in "AC" or not self.mate(other) or self.mate(other) in self.used):
                continue
            free.append(other)
        return free


def lpf_sites(code, pins, rng):
    sites = []
    match = re.search(r"(FREQUENCY (?:PORT|NET) \"[^\"]+\" )([0-9.]+)( MHz)", code)
    if match:
        value = float(match[2]) / 10
        text = f"{value:.6f}".rstrip("0").rstrip(".")
        sites.append(("frequency", match.start(2), match.end(3), f"{text} MHz"))
    match = re.search(r'LOCATE COMP "([^"]+)" SITE "([^"]+)"', code)
    if match and pins is not None:
        free = pins.free_balls(match[1], match[2])
        if free:
            chosen = rng.choice(free) if rng else free[0]
            start = code.index('SITE "', match.start())
            sites.append(("locate", start, match.end(2) + 1, f'SITE "{chosen}"'))
    match = re.search(r"IO_TYPE=(\w+)", code)
    if match:
        target = {"LVDS": "LVCMOS25", "LVCMOS33": "LVCMOS25", "LVCMOS25": "LVCMOS33"}.get(match[1])
        if target:
            sites.append(("io_type", match.start(), match.end(), f"IO_TYPE={target}"))
    return sites


# Eligible lines

def code_lines(path, lines):
    """(code, eligible) for every line of the file."""
    result = []
    in_block = False
    lpf = path.endswith(".lpf")
    for line in lines:
        if lpf:
            code = line.split("#", 1)[0].rstrip()
            result.append((code, bool(code.strip())))
            continue
        # a block comment inside a line would shift fragment positions, so such lines are skipped
        commented = in_block or "/*" in line
        code, in_block = strip_sv(line, in_block)
        stripped = code.strip()
        eligible = (bool(stripped) and not commented and not DECLARATION.match(stripped)
                    and not SKIPPED.search(stripped))
        result.append((code, eligible))
    return result


def sites_for(path, code, pins=None, rng=None):
    if path.endswith(".lpf"):
        return lpf_sites(code, pins, rng)
    return sv_sites(code)


def occurrence_of(code, fragment, start):
    count, position = 0, code.find(fragment)
    while 0 <= position < start:
        count += 1
        position = code.find(fragment, position + 1)
    return count


def find_occurrence(code, fragment, occurrence):
    positions = []
    position = code.find(fragment)
    while position >= 0:
        positions.append(position)
        position = code.find(fragment, position + 1)
    if occurrence < len(positions):
        return positions[occurrence]
    if len(positions) == 1:
        return positions[0]
    return None


# Table

def read_table(path):
    if not os.path.exists(path):
        return []
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(line for line in handle if not line.startswith("#")))
    for row in rows:
        missing = [column for column in COLUMNS if column not in row]
        if missing:
            sys.exit(f"planted_faults: {path}: missing columns {missing}")
    return rows


def write_table(path, rows):
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "w", newline="") as handle:
        handle.write("# Rows are drawn by scripts/planted_faults.py and only ever added; see doc/planted_faults.rst\n")
        writer = csv.DictWriter(handle, COLUMNS, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


def next_id(rows):
    numbers = [int(row["id"][1:]) for row in rows if re.fullmatch(r"F\d+", row["id"])]
    return f"F{max(numbers, default=0) + 1:02d}"


# Copies of the tree

SOURCE_FOLDERS = {"rtl", "sim", "tb", "tests", "scripts", "constraints", "flow", "model", "formal"}


def tree_files():
    listed = subprocess.run(["git", "ls-files", "--cached", "--others", "--exclude-standard", "-z"],
                            cwd=ROOT, capture_output=True, text=True, check=True).stdout.split("\0")
    return sorted({path for path in listed if path and not path.startswith("build/")
                   and os.path.isfile(os.path.join(ROOT, path))})


def make_copy(destination, files, source=ROOT):
    if os.path.lexists(destination):
        shutil.rmtree(destination)
    for path in files:
        target = os.path.join(destination, path)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        # Copy, never link, so a check that rewrites a file in its tree cannot touch the main tree
        shutil.copy2(os.path.join(source, path), target)
    os.makedirs(os.path.join(destination, "build"), exist_ok=True)


def needs_netlist(row):
    return "{netlist}" in coverage(row["file"])[1] or any(
        "{netlist}" in OVERRIDES.get(check, "") for check in row["checks"].split())


def locate_line(lines, row):
    """Index of the row's line and a note on how it was found, or (None, reason)."""
    anchor = row["anchor"].strip()
    hint = int(row["line"]) - 1 if row["line"].isdigit() else 0
    exact = [index for index, line in enumerate(lines) if line.strip() == anchor]
    if exact:
        index = min(exact, key=lambda i: abs(i - hint))
        note = "" if index == hint else f"moved from line {hint + 1} to {index + 1}"
        return index, note
    best, best_ratio = None, 0.0
    for index, line in enumerate(lines):
        if row["original"] not in line:
            continue
        ratio = difflib.SequenceMatcher(None, anchor, line.strip()).ratio()
        if ratio > best_ratio or (ratio == best_ratio and best is not None and abs(index - hint) < abs(best - hint)):
            best, best_ratio = index, ratio
    if best is not None and best_ratio >= SIMILARITY:
        return best, f"followed to line {best + 1}, similarity {best_ratio:.2f}"
    if best is None:
        return None, f"line not found, no line of {row['file']} holds {row['original']!r}"
    return None, f"line not found, closest is line {best + 1} at similarity {best_ratio:.2f} (below {SIMILARITY})"


def mutate(tree, row):
    """Apply the row to its file inside tree; returns (ok, note, line number)."""
    path = os.path.join(tree, row["file"])
    if not os.path.exists(path):
        return False, f"{row['file']} does not exist", None
    with open(path) as handle:
        lines = handle.read().split("\n")
    index, note = locate_line(lines, row)
    if index is None:
        return False, note, None
    codes = code_lines(row["file"], lines)
    code = codes[index][0]
    position = find_occurrence(code, row["original"], int(row["occurrence"] or 0))
    if position is None:
        return False, f"line {index + 1} no longer holds {row['original']!r} once", None
    line = lines[index]
    lines[index] = line[:position] + row["mutated"] + line[position + len(row["original"]):]
    if lines[index] == line:
        return False, "mutation leaves the line unchanged", None
    os.remove(path)
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return True, note, index + 1


def build(tree, command, netlist):
    if "{netlist}" in command and not os.path.exists(netlist):
        return False, f"no netlist at {netlist}"
    log = os.path.join(tree, "build", "build_check.log")
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command.format(netlist=netlist), shell=True, cwd=tree, stdout=handle,
                                    stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL, timeout=600)
        except subprocess.TimeoutExpired:
            return False, f"build check ran past 600 s, see {log}"
    if result.returncode:
        return False, f"mutated copy does not build, see {log}"
    return True, ""


# Draw

def draw(args):
    table = read_table(args.table)
    rng = random.Random(args.seed)
    candidates = []
    pins = None
    for path in args.files:
        checks, command = coverage(path)
        if checks is None:
            sys.exit(f"planted_faults: no checks are mapped to {path}")
        with open(os.path.join(ROOT, path)) as handle:
            lines = handle.read().split("\n")
        if path.endswith(".lpf"):
            pins = PinContext(ROOT, lines)
        taken = {row["anchor"] for row in table if row["file"] == path}
        for index, (code, eligible) in enumerate(code_lines(path, lines)):
            if eligible and lines[index].strip() not in taken and sites_for(path, code, pins):
                candidates.append((path, index, code, lines[index].strip()))
    if len(candidates) < args.count:
        sys.exit(f"planted_faults: only {len(candidates)} eligible lines")

    files = tree_files()
    scratch = os.path.join(ROOT, FAULT_DIR, "draw")
    netlist = os.path.abspath(args.netlist)
    if not os.path.exists(netlist):
        print(f"no netlist at {netlist}: constraint rows are drawn without a build check, the run makes it")
    added = 0
    while added < args.count:
        if not candidates:
            sys.exit("planted_faults: no eligible line left that builds")
        path, index, code, anchor = candidates.pop(rng.randrange(len(candidates)))
        checks, command = coverage(path)
        sites = sites_for(path, code, pins, rng)
        by_operator = sorted({site[0] for site in sites})
        operator = rng.choice(by_operator)
        operator_sites = [site for site in sites if site[0] == operator]
        _, start, end, mutated = rng.choice(operator_sites)
        original = code[start:end]
        row = {"id": next_id(table), "file": path, "line": str(index + 1), "anchor": anchor,
               "operator": operator, "original": original, "mutated": mutated,
               "occurrence": str(occurrence_of(code, original, start)),
               "checks": " ".join(checks), "status": ""}

        make_copy(scratch, files)
        ok, note, _ = mutate(scratch, row)
        if not ok:
            print(f"skip {path}:{index + 1} {operator}: {note}")
            continue
        if os.path.exists(netlist) or "{netlist}" not in command:
            built, reason = build(scratch, command, netlist)
            if not built:
                print(f"skip {path}:{index + 1} {operator}: {reason}")
                continue
        table.append(row)
        added += 1
        print(f"drew {row['id']} {path}:{index + 1} {operator} {original!r} -> {mutated!r}")
    shutil.rmtree(scratch)
    write_table(args.table, table)


# Run

def run_copy(name, row, checks, manifest, files, snapshot, netlist):
    """Copy the tree, plant the fault (none for a clean copy), build, run the checks one after another."""
    tree = os.path.join(ROOT, FAULT_DIR, name)
    make_copy(tree, files, snapshot)
    result = {"name": name, "note": "", "line": None, "checks": {}, "error": None}
    if row is not None:
        ok, note, line = mutate(tree, row)
        result["note"], result["line"] = note, line
        if not ok:
            result["error"] = note
            return result
        built, reason = build(tree, coverage(row["file"])[1], netlist)
        if not built:
            result["error"] = reason
            return result

    # Sequential on purpose, because checks of the same frame size share a build directory.
    listing = os.path.join(tree, "build", "planted_checks.txt")
    with open(listing, "w") as handle:
        for check in checks:
            timeout, command = manifest[check]
            command = OVERRIDES.get(check, command).format(netlist=netlist)
            handle.write(f"{check} | {timeout} | {command}\n")
    budget = sum(manifest[check][0] for check in checks) + 60
    process = subprocess.Popen(
        [sys.executable, "scripts/run_checks.py", listing, "--only", *checks, "--jobs", "1",
         "--misses", "build/no_known_misses.txt", "--logs", "build/checks"],
        cwd=tree, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
        stdin=subprocess.DEVNULL, start_new_session=True)
    try:
        output = process.communicate(timeout=budget)[0]
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.communicate()
        result["error"] = f"checks ran past {budget} s"
        return result
    for line in output.splitlines():
        match = re.match(r"(PASS|FAIL) (\S+) \(([^,)]*)", line)
        if match and match[2] in checks:
            result["checks"][match[2]] = "pass" if match[1] == "PASS" else match[3]
    return result


def run(args):
    rows = read_table(args.table)
    if args.only:
        rows = [row for row in rows if row["id"] in args.only]
    if not rows:
        print("planted faults: no rows to run")
        print("planted faults: 0 passed, 1 failed")
        sys.exit(1)
    manifest = {name: (timeout, command)
                for name, timeout, command, _ in run_checks.read_manifest(args.manifest)}
    netlist = os.path.abspath(args.netlist)
    active = [row for row in rows if not row["status"].startswith("equivalent")]

    problems = {}
    for row in active:
        checks = row["checks"].split()
        unknown = [check for check in checks if check not in manifest]
        if not checks or unknown or "planted_faults" in checks:
            problems[row["id"]] = f"checks {row['checks']!r} are not all in {args.manifest}"
        elif coverage(row["file"])[0] is None:
            problems[row["id"]] = f"no build check is mapped to {row['file']}"
        elif needs_netlist(row) and not os.path.exists(netlist):
            problems[row["id"]] = f"no netlist at {netlist}, run make synth first"

    # Each set of checks also runs once on a clean copy, because a check that already fails
    # would otherwise count every fault as caught.
    groups = sorted({tuple(row["checks"].split()) for row in active if row["id"] not in problems})
    clean_names = {group: f"clean{number}" for number, group in enumerate(groups, 1)}
    files = tree_files()
    # With --clean-results the main run of the same tree stands for the clean copy of a set of
    # checks, when every check of the set has a result there that is newer than every file of the tree
    reused = {}
    if args.clean_results:
        # the sources only: a log that a wrapper writes beside the tree while the run goes on is no input
        sources = [path for path in files if path == "Makefile" or path.split("/")[0] in SOURCE_FOLDERS]
        newest = max(os.path.getmtime(os.path.join(ROOT, path)) for path in sources)
        for group in groups:
            paths = [os.path.join(args.clean_results, check + ".result") for check in group]
            if all(os.path.isfile(path) and os.path.getmtime(path) > newest for path in paths):
                statuses = {}
                for check, path in zip(group, paths):
                    with open(path) as handle:
                        statuses[check] = handle.read().strip()
                reused[clean_names[group]] = {"checks": statuses, "error": None, "note": ""}
                print(f"clean copy: {' '.join(group)} from the main run in {args.clean_results}")
    jobs = [(clean_names[group], None, group) for group in groups if clean_names[group] not in reused]
    jobs += [(row["id"], row, tuple(row["checks"].split())) for row in active if row["id"] not in problems]
    jobs.sort(key=lambda job: -sum(manifest[check][0] for check in job[2]))

    # every copy comes from one snapshot, so edits made during the run cannot split them
    shutil.rmtree(os.path.join(ROOT, FAULT_DIR), ignore_errors=True)
    snapshot = os.path.join(ROOT, FAULT_DIR, "tree")
    make_copy(snapshot, files)
    results = dict(reused)
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {pool.submit(run_copy, name, row, checks, manifest, files, snapshot, netlist): name
                   for name, row, checks in jobs}
        for future in concurrent.futures.as_completed(futures):
            results[futures[future]] = future.result()

    clean_failures = {}
    for group, name in clean_names.items():
        result = results[name]
        for check in group:
            status = result["checks"].get(check, result["error"] or "no result")
            if status != "pass":
                clean_failures[check] = status
                where = args.clean_results if name in reused else f"{FAULT_DIR}/{name}/build/checks"
                print(f"clean copy: {check} fails without a fault ({status}), log {where}")

    passed = failed = 0
    for row in rows:
        where = f"{row['file']}:{row['line']} {row['operator']} {row['original']!r} -> {row['mutated']!r}"
        if row["status"].startswith("equivalent"):
            print(f"EQUIVALENT {row['id']} {where}, not run ({row['status']})")
            continue
        if row["id"] in problems:
            failed += 1
            print(f"MISSED {row['id']} {where}: not run, {problems[row['id']]}")
            continue
        result = results[row["id"]]
        moved = f" ({result['note']})" if result["note"] else ""
        checks = row["checks"].split()
        if result["error"]:
            failed += 1
            print(f"MISSED {row['id']} {where}: not run, {result['error']}")
            continue
        statuses = {check: result["checks"].get(check, "no result") for check in checks}
        unrun = [f"{check} {status}" for check, status in statuses.items()
                 if status == "no result" or status.startswith("time-out")]
        unrun += [f"{check} fails on the clean copy" for check in checks if check in clean_failures]
        escaped = [check for check, status in statuses.items() if status == "pass"]
        if unrun:
            failed += 1
            print(f"MISSED {row['id']} {where}{moved}: not run, {', '.join(unrun)}")
        elif escaped:
            failed += 1
            print(f"MISSED {row['id']} {where}{moved}: passed {' '.join(escaped)}")
        else:
            passed += 1
            print(f"CAUGHT {row['id']} {where}{moved}: " + ", ".join(f"{c} {s}" for c, s in statuses.items()))
    print(f"planted faults: {passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    drawing = commands.add_parser("draw")
    drawing.add_argument("--count", type=int, required=True)
    drawing.add_argument("--seed", type=int, required=True)
    drawing.add_argument("--files", nargs="+", required=True)
    drawing.add_argument("--table", default=os.path.join(ROOT, TABLE))
    drawing.add_argument("--netlist", default=os.path.join(ROOT, NETLIST))
    running = commands.add_parser("run")
    running.add_argument("--table", default=os.path.join(ROOT, TABLE))
    running.add_argument("--netlist", default=os.path.join(ROOT, NETLIST))
    running.add_argument("--jobs", type=int, default=6)
    running.add_argument("--only", nargs="*")
    running.add_argument("--manifest", default=os.path.join(ROOT, MANIFEST))
    running.add_argument("--clean-results", help="folder of a run_checks.py run of this tree whose "
                         "results stand for the clean copies")
    listing = commands.add_parser("operators")
    args = parser.parse_args()

    os.environ.setdefault("PYTHON", sys.executable)
    if args.command == "operators":
        for name, rule in OPERATORS.items():
            print(f"{name:11} {rule}")
    elif args.command == "draw":
        draw(args)
    else:
        run(args)


if __name__ == "__main__":
    main()
