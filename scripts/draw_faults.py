#!/usr/bin/env python3
"""Draw faults for the planted-fault table from the RTL, the LPF and the flow files."""

import argparse
import datetime
import glob
import json
import os
import random
import re
import secrets
import sys

TABLE_COLUMNS = ["seed", "id", "file", "line", "operator", "original", "edited", "drawn", "note"]

RTL_OPERATORS = ["invert_condition", "swap_comparison", "constant_step", "drop_term", "tie_signal"]
LPF_OPERATORS = ["move_pin", "change_io_type", "frequency_lower", "frequency_higher", "drop_clock"]
FLOW_OPERATORS = ["frequency_lower", "frequency_higher", "drop_clock", "change_option"]

RTL_GLOB = "rtl/**/*.sv"
LPF_FILE = "fpga/otn.lpf"
FLOW_FILES = ["mk/fpga.mk", "flow/synth.tcl"]

IO_TYPES = ["LVDS", "LVCMOS33", "LVCMOS25", "LVCMOS18"]
LOWER_FACTORS = [0.5, 0.75, 0.9]
HIGHER_FACTORS = [1.1, 1.25, 1.5]
PLACERS = ["heap", "sa", "static"]
SYNTH_EXTRA = ["-nodsp", "-nobram", "-nolutram", "-noflatten", "-noccu2", "-dff", "-nowidelut"]

PACKAGE = "CABGA756"


def escape(text):
    return text.replace("\\", "\\\\").replace("\t", "\\t")


def unescape(text):
    out, index = [], 0
    while index < len(text):
        if text[index] == "\\" and index + 1 < len(text):
            out.append({"t": "\t", "\\": "\\"}.get(text[index + 1], "\\" + text[index + 1]))
            index += 2
        else:
            out.append(text[index])
            index += 1
    return "".join(out)


def read_table(path):
    rows = []
    if not os.path.exists(path):
        return rows
    for number, line in enumerate(open(path, encoding="utf-8"), 1):
        line = line.rstrip("\n")
        if not line or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != len(TABLE_COLUMNS):
            raise SystemExit(f"draw_faults: {path} line {number} has {len(fields)} fields, expected {len(TABLE_COLUMNS)}")
        row = dict(zip(TABLE_COLUMNS, fields))
        row["original"] = unescape(row["original"])
        row["edited"] = unescape(row["edited"])
        rows.append(row)
    return rows


def fault_class(path):
    if path.startswith("rtl/"):
        return "rtl"
    if path.endswith(".lpf"):
        return "lpf"
    return "flow"


# systemverilog tokens, enough for one line of RTL

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<string>"(?:[^"\\]|\\.)*")
  | (?P<number>(?:\d[\d_]*\s*)?'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+ | '[01xXzZ](?![\w']) | \d[\d_]*(?:\.\d+)?)
  | (?P<name>[A-Za-z_$][A-Za-z0-9_$]*)
  | (?P<macro>`\w+)
  | (?P<op><<<=|>>>=|===|!==|==\?|!=\?|<<<|>>>|<<=|>>=|<=|>=|==|!=|&&|\|\||\*\*|->|\+:|-:|::|\+\+|--|\+=|-=|\|=|&=|\^=|~&|~\||~\^|\^~|'\{|[-+*/%<>=!~&|^?:;,.()\[\]{}@#'])
""", re.X)

KEYWORDS = {"if", "else", "case", "casez", "unique", "priority", "assign", "begin", "end", "return", "for",
            "always", "always_ff", "always_comb", "always_latch", "posedge", "negedge", "or", "default",
            "localparam", "parameter", "int", "logic", "generate", "endgenerate"}

PRECEDENCE = {
    "**": 12, "*": 11, "/": 11, "%": 11, "+": 10, "-": 10,
    "<<": 9, ">>": 9, "<<<": 9, ">>>": 9,
    "<": 8, "<=": 8, ">": 8, ">=": 8,
    "==": 7, "!=": 7, "===": 7, "!==": 7, "==?": 7, "!=?": 7,
    "&": 6, "^": 5, "~^": 5, "^~": 5, "|": 4, "&&": 3, "||": 2,
}

OPEN, CLOSE = "([{", ")]}"
STOPS = {",", ";", "?", ":", "=", "+:", "-:", "'{", "@", "#", "->"}

# declarations are not drawn, because their faults are width changes that lint reports
DECLARATION_STARTS = {"input", "output", "inout", "logic", "wire", "reg", "bit", "byte", "integer", "genvar",
                      "typedef", "module", "endmodule", "import", "package", "endpackage", "function",
                      "endfunction", "task", "endtask", "struct", "enum"}


class Token:
    def __init__(self, kind, text, start, depth):
        self.kind, self.text, self.start, self.depth = kind, text, start, depth
        self.end = start + len(text)


def tokenize(code):
    tokens, depth, position = [], 0, 0
    while position < len(code):
        match = TOKEN.match(code, position)
        if not match:
            return None
        kind = match.lastgroup
        text = match.group(kind)
        if kind != "space":
            if kind == "op" and text in CLOSE:
                depth -= 1
            tokens.append(Token(kind, text, match.start(), depth))
            if kind == "op" and (text in OPEN or text == "'{"):
                depth += 1
        position = match.end()
    return tokens


def is_operand_end(token):
    if token is None:
        return False
    if token.kind == "name":
        return token.text not in KEYWORDS
    return token.kind in ("number", "string", "macro") or token.text in (")", "]", "}")


def binary_sites(tokens):
    sites = []
    for index, token in enumerate(tokens):
        if token.kind != "op" or token.text not in PRECEDENCE:
            continue
        if index == 0 or not is_operand_end(tokens[index - 1]):
            continue
        if token.text == "<=" and token.depth == 0:
            continue
        sites.append(index)
    return sites


def is_stop(token):
    if token.kind == "name" and token.text in KEYWORDS:
        return True
    if token.kind != "op":
        return False
    return token.text in STOPS or (token.text == "<=" and token.depth == 0)


def is_binary(tokens, position):
    token = tokens[position]
    return token.kind == "op" and token.text in PRECEDENCE and position > 0 and is_operand_end(tokens[position - 1])


def ends_operand(tokens, position, precedence):
    token = tokens[position]
    if token.kind == "op" and token.text in PRECEDENCE:
        return is_binary(tokens, position) and (PRECEDENCE[token.text] <= precedence or
                                                (token.text == "<=" and token.depth == 0))
    return is_stop(token)


def left_operand(tokens, index, precedence):
    depth, first = 0, index
    for position in range(index - 1, -1, -1):
        token = tokens[position]
        if token.kind == "op" and token.text in CLOSE:
            depth += 1
        elif token.kind == "op" and (token.text in OPEN or token.text == "'{"):
            if depth == 0:
                break
            depth -= 1
        elif depth == 0 and ends_operand(tokens, position, precedence):
            break
        first = position
    return first if first < index else None


def right_operand(tokens, index, precedence):
    depth, last = 0, index
    for position in range(index + 1, len(tokens)):
        token = tokens[position]
        if token.kind == "op" and (token.text in OPEN or token.text == "'{"):
            depth += 1
        elif token.kind == "op" and token.text in CLOSE:
            if depth == 0:
                break
            depth -= 1
        elif depth == 0 and ends_operand(tokens, position, precedence):
            break
        last = position
    return last if last > index else None


def splice(code, start, end, text):
    return code[:start] + text + code[end:]


def matching_close(tokens, index):
    depth = 0
    for position in range(index, len(tokens)):
        if tokens[position].text in OPEN:
            depth += 1
        elif tokens[position].text in CLOSE:
            depth -= 1
            if depth == 0:
                return position
    return None


def invert_condition(code, tokens):
    edits = []
    for index, token in enumerate(tokens):
        if token.kind == "name" and token.text == "if" and index + 1 < len(tokens) and tokens[index + 1].text == "(":
            close = matching_close(tokens, index + 1)
            if close is None:
                continue
            inner = code[tokens[index + 1].end:tokens[close].start]
            edits.append(splice(code, tokens[index + 1].start, tokens[close].end, f"(!({inner}))"))
        elif token.kind == "op" and token.text == "?":
            first = left_operand(tokens, index, 1)
            if first is None:
                continue
            condition = code[tokens[first].start:tokens[index - 1].end]
            edits.append(splice(code, tokens[first].start, tokens[index - 1].end, f"!({condition})"))
    return edits


def swap_comparison(code, tokens):
    # equality is symmetric, so only the ordered comparisons change anything
    edits = []
    for index in binary_sites(tokens):
        operator = tokens[index].text
        if operator not in ("<", "<=", ">", ">="):
            continue
        precedence = PRECEDENCE[operator]
        first = left_operand(tokens, index, precedence)
        last = right_operand(tokens, index, precedence)
        if first is None or last is None:
            continue
        left = code[tokens[first].start:tokens[index - 1].end]
        right = code[tokens[index + 1].start:tokens[last].end]
        edits.append(splice(code, tokens[first].start, tokens[last].end, f"{right} {operator} {left}"))
    return edits


def drop_term(code, tokens):
    edits = []
    for index in binary_sites(tokens):
        operator = tokens[index].text
        if operator not in ("&&", "||", "&", "|", "^", "+", "-"):
            continue
        precedence = PRECEDENCE[operator]
        first = left_operand(tokens, index, precedence)
        last = right_operand(tokens, index, precedence)
        if first is None or last is None:
            continue
        left = code[tokens[first].start:tokens[index - 1].end]
        right = code[tokens[index + 1].start:tokens[last].end]
        edits.append(splice(code, tokens[first].start, tokens[last].end, left))
        edits.append(splice(code, tokens[first].start, tokens[last].end, right))
    return edits


NUMBER = re.compile(r"(?:(\d[\d_]*)\s*)?'([sS]?)([bBoOdDhH])\s*([0-9a-fA-F_]+)$")


def stepped_numbers(text):
    if re.fullmatch(r"\d[\d_]*", text):
        value = int(text.replace("_", ""))
        return [str(value + 1)] + ([str(value - 1)] if value > 0 else [])
    match = NUMBER.match(text)
    if not match:
        return []
    width, signed, base, digits = match.groups()
    radix = {"b": 2, "o": 8, "d": 10, "h": 16}[base.lower()]
    try:
        value = int(digits.replace("_", ""), radix)
    except ValueError:
        return []
    limit = (1 << int(width.replace("_", ""))) - 1 if width else None
    size = len(digits.replace("_", ""))
    out = []
    for candidate in (value + 1, value - 1):
        if candidate < 0 or (limit is not None and candidate > limit):
            continue
        body = {2: f"{candidate:b}", 8: f"{candidate:o}", 10: f"{candidate:d}", 16: f"{candidate:X}"}[radix]
        if radix != 10:
            body = body.rjust(size, "0")
        if base.islower() and radix == 16:
            body = body.lower()
        out.append(f"{width or ''}'{signed}{base}{body}")
    return out


def constant_step(code, tokens):
    edits = []
    for index, token in enumerate(tokens):
        if token.kind != "number":
            continue
        if index > 0 and tokens[index - 1].text == "#":
            continue
        for text in stepped_numbers(token.text):
            edits.append(splice(code, token.start, token.end, text))
    return edits


def equal_tie(text):
    # the tie value that a literal already equals
    if text in ("'0", "'1"):
        return text
    if re.fullmatch(r"\d[\d_]*", text):
        value, width = int(text.replace("_", "")), None
    else:
        match = NUMBER.match(text)
        if not match:
            return None
        width = int(match.group(1).replace("_", "")) if match.group(1) else None
        try:
            value = int(match.group(4).replace("_", ""), {"b": 2, "o": 8, "d": 10, "h": 16}[match.group(3).lower()])
        except ValueError:
            return None
    if value == 0:
        return "'0"
    if value == 1 and width in (None, 1) or width and value == (1 << width) - 1:
        return "'1"
    return None


def tie_signal(code, tokens):
    edits = []
    if not tokens or tokens[0].text in ("for", "localparam", "parameter"):
        return edits
    for index, token in enumerate(tokens):
        if token.kind != "op" or token.depth != 0 or token.text not in ("=", "<="):
            continue
        end = next((position for position in range(index + 1, len(tokens))
                    if tokens[position].text == ";" and tokens[position].depth == 0), None)
        if end is None or end == index + 1:
            continue
        same = equal_tie(tokens[index + 1].text) if end == index + 2 else None
        for tie in ("'0", "'1"):
            if tie != same:
                edits.append(splice(code, tokens[index + 1].start, tokens[end - 1].end, tie))
    return edits


RTL_EDITS = {
    "invert_condition": invert_condition,
    "swap_comparison": swap_comparison,
    "constant_step": constant_step,
    "drop_term": drop_term,
    "tie_signal": tie_signal,
}


def rtl_candidates(line):
    code, _, comment = line.partition("//")
    comment = "//" + comment if _ else ""
    stripped = code.strip()
    if not stripped or stripped.startswith("`") or stripped.startswith("/*") or stripped.startswith("*"):
        return {}
    tokens = tokenize(re.sub(r"^\s*\(\*.*?\*\)", lambda match: " " * len(match.group()), code))
    if not tokens:
        return {}
    if tokens[0].kind == "name" and tokens[0].text in DECLARATION_STARTS:
        return {}
    found = {}
    for operator in RTL_OPERATORS:
        edits = [edit + comment for edit in RTL_EDITS[operator](code, tokens)]
        edits = sorted({edit for edit in edits if edit != line})
        if edits:
            found[operator] = edits
    return found


# constraint and flow lines

def package_sites(iodb):
    if not iodb or not os.path.exists(iodb):
        raise SystemExit(f"draw_faults: no Trellis package database at {iodb}")
    return sorted(json.load(open(iodb))["packages"][PACKAGE])


def scaled(value, factor):
    result = round(float(value) * factor, 3)
    return f"{result:g}"


def lpf_candidates(line, used_sites, all_sites):
    code = line.split("#", 1)[0]
    found = {}
    if match := re.search(r'(LOCATE\s+COMP\s+"[^"]+"\s+SITE\s+")([^"]+)(")', code):
        others = [site for site in all_sites if site not in used_sites]
        found["move_pin"] = [line[:match.start(2)] + site + line[match.end(2):] for site in others]
    if match := re.search(r"IO_TYPE=(\w+)", code):
        found["change_io_type"] = [line[:match.start(1)] + kind + line[match.end(1):]
                                   for kind in IO_TYPES if kind != match.group(1)]
    if match := re.search(r'FREQUENCY\s+(?:NET|PORT)\s+"[^"]+"\s+([0-9.]+)\s*MHz', code):
        value = match.group(1)
        found["frequency_lower"] = [line[:match.start(1)] + scaled(value, factor) + line[match.end(1):]
                                    for factor in LOWER_FACTORS]
        found["frequency_higher"] = [line[:match.start(1)] + scaled(value, factor) + line[match.end(1):]
                                     for factor in HIGHER_FACTORS]
        found["drop_clock"] = [""]
    return {operator: edits for operator, edits in found.items() if operator in LPF_OPERATORS}


def option_edits(line, match):
    # an unquoted shell assignment takes one word, so two options get quotes
    quoted = match.group(1).endswith('"')
    options = match.group(2).split()

    def value(words):
        text = " ".join(words)
        return text if quoted or len(words) < 2 else f'"{text}"'

    edits = []
    for index in range(len(options)):
        kept = options[:index] + options[index + 1:]
        edits.append(line[:match.start(2)] + value(kept) + line[match.end(2):])
    for extra in SYNTH_EXTRA:
        if extra not in options:
            edits.append(line[:match.start(2)] + value(options + [extra]) + line[match.end(2):])
    return edits


def flow_candidates(line):
    found = {}
    if line.lstrip().startswith("#"):
        return found

    # clock targets of the flow
    for match in re.finditer(r"(OOC_FREQ\s*\?=\s*|--freq\s+)(\d+(?:\.\d+)?)\b", line):
        value = match.group(2)
        found.setdefault("frequency_lower", []).extend(
            line[:match.start(2)] + scaled(value, factor) + line[match.end(2):] for factor in LOWER_FACTORS)
        found.setdefault("frequency_higher", []).extend(
            line[:match.start(2)] + scaled(value, factor) + line[match.end(2):] for factor in HIGHER_FACTORS)
    if re.match(r"\s*OOC_FREQ\s*\?=", line):
        found.setdefault("drop_clock", []).append("")
    if "$(NEXTPNR)" in line or "PNR_FLAGS" in line:
        for match in re.finditer(r"\s--(?:lpf|freq)\s+(\$\([^)]*\)\)?|\S+)", line):
            found.setdefault("drop_clock", []).append(line[:match.start()] + line[match.end():])

    # placer and synthesis options
    if match := re.match(r"(\s*FPGA_PLACER\s*\?=\s*)(\w+)", line):
        found["change_option"] = [line[:match.start(2)] + placer + line[match.end(2):]
                                  for placer in PLACERS if placer != match.group(2)]
    for match in re.finditer(r"(SYNTH_OPTIONS=\"?)([-\w ]*?)(?=\"|\s+SYNTH_|\s*\\?$)", line):
        found.setdefault("change_option", []).extend(option_edits(line, match))
    if match := re.match(r"(\s*synth_ecp5\s+)(.*?)(\s*$)", line):
        found.setdefault("change_option", []).extend(
            line[:match.start(2)] + match.group(2) + " " + extra + line[match.end(2):]
            for extra in SYNTH_EXTRA if extra not in match.group(2).split() and extra != "-nowidelut")
    if match := re.match(r"\s*read_slang\s+(.*)$", line):
        for option in re.finditer(r"(?<=\s)(-D\w+|--[\w-]+)(?=\s|$)", line):
            found.setdefault("change_option", []).append(
                (line[:option.start()] + line[option.end():]).replace("  ", " "))

    return {operator: sorted(set(edit for edit in edits if edit != line)) for operator, edits in found.items()
            if operator in FLOW_OPERATORS and any(edit != line for edit in edits)}


def gather(root, iodb, rtl_files=None):
    lines = {"rtl": [], "lpf": [], "flow": []}
    names = [os.path.relpath(path, root) for path in sorted(glob.glob(os.path.join(root, RTL_GLOB), recursive=True))]
    if rtl_files:
        missing = sorted(set(rtl_files) - set(names))
        if missing:
            raise SystemExit(f"draw_faults: not RTL files of the tree: {' '.join(missing)}")
        names = [name for name in names if name in rtl_files]
    for name in names:
        path = os.path.join(root, name)
        for number, line in enumerate(open(path, encoding="utf-8").read().split("\n"), 1):
            candidates = rtl_candidates(line)
            if candidates:
                lines["rtl"].append((name, number, line, candidates))

    lpf_path = os.path.join(root, LPF_FILE)
    text = open(lpf_path, encoding="utf-8").read().split("\n")
    used = set(re.findall(r'SITE\s+"([^"]+)"', "\n".join(text)))
    all_sites = package_sites(iodb)
    for number, line in enumerate(text, 1):
        candidates = lpf_candidates(line, used, all_sites)
        if candidates:
            lines["lpf"].append((LPF_FILE, number, line, candidates))

    for name in FLOW_FILES:
        for number, line in enumerate(open(os.path.join(root, name), encoding="utf-8").read().split("\n"), 1):
            candidates = flow_candidates(line)
            if candidates:
                lines["flow"].append((name, number, line, candidates))
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", default=".", help="tree to draw from")
    parser.add_argument("--table", default="tests/cases/drawn_faults.tsv")
    parser.add_argument("--iodb", required=True, help="Trellis iodb.json of the LFE5U-85F")
    parser.add_argument("--seed", type=int, help="default: a fresh random seed, written to every row")
    parser.add_argument("--rtl", type=int, default=0, help="rows to draw from the RTL")
    parser.add_argument("--lpf", type=int, default=0, help="rows to draw from the LPF")
    parser.add_argument("--flow", type=int, default=0, help="rows to draw from the flow files")
    parser.add_argument("--rtl-files", nargs="+", help="draw the RTL rows from these files only")
    parser.add_argument("--list", action="store_true", help="print the candidate counts and draw nothing")
    args = parser.parse_args()

    lines = gather(args.root, args.iodb, args.rtl_files)
    if args.list:
        for kind, entries in lines.items():
            counts = {}
            for _, _, _, candidates in entries:
                for operator, edits in candidates.items():
                    counts[operator] = counts.get(operator, 0) + 1
            print(f"{kind}: {len(entries)} lines, lines per operator {counts}")
        return

    rows = read_table(args.table)
    seed = args.seed if args.seed is not None else secrets.randbelow(1 << 31)
    generator = random.Random(seed)
    taken = {(row["file"], row["line"], row["operator"], row["edited"]) for row in rows}
    taken_lines = {(row["file"], row["original"]) for row in rows}
    next_id = 1 + max((int(row["id"][1:]) for row in rows), default=0)
    drawn = datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d")

    new_rows = []
    for kind in ("rtl", "lpf", "flow"):
        wanted = getattr(args, kind)
        pool = list(lines[kind])
        while wanted > 0:
            if not pool:
                raise SystemExit(f"draw_faults: only {getattr(args, kind) - wanted} {kind} lines could be drawn")
            name, number, line, candidates = pool.pop(generator.randrange(len(pool)))
            if (name, line) in taken_lines:
                continue
            operator = generator.choice(sorted(candidates))
            edited = generator.choice(candidates[operator])
            if (name, str(number), operator, edited) in taken:
                continue
            taken_lines.add((name, line))
            new_rows.append({"seed": str(seed), "id": f"d{next_id:03d}", "file": name, "line": str(number),
                             "operator": operator, "original": line, "edited": edited, "drawn": drawn, "note": "-"})
            next_id += 1
            wanted -= 1

    exists = os.path.exists(args.table)
    with open(args.table, "a", encoding="utf-8") as table:
        if not exists:
            table.write("# " + "\t".join(TABLE_COLUMNS) + "\n")
        for row in new_rows:
            table.write("\t".join(escape(row[column]) for column in TABLE_COLUMNS) + "\n")
    for row in new_rows:
        print(f"{row['id']} {row['file']}:{row['line']} {row['operator']}")
    print(f"draw_faults: {len(new_rows)} rows drawn with seed {seed} into {args.table}")


if __name__ == "__main__":
    sys.exit(main())
