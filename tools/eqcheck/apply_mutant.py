#!/usr/bin/env python3
import argparse
import csv
import json
import re
import sys
from pathlib import Path

NONBLOCKING = re.compile(r"^(\s*)([A-Za-z_]\w*)((?:\s*\[[^\]]*\]|\.\w+)*)\s*<=")


def fail(message):
    sys.exit(f"error: {message}")


def read_change(table, number):
    with open(table, newline="") as file:
        for row in csv.DictReader(file):
            if row["number"] == str(number):
                return row["change"]
    fail(f"no mutant {number} in {table}")


def parse_change(change):
    place = re.match(r"(?P<file>[\w/.]+\.sv):(?P<line>\d+): (?P<rest>.*)$", change, flags=re.S)
    if not place:
        fail(f"no file and line in '{change}'")
    rest = place["rest"]
    logic = re.search(r", in the logic of (?P<reg>[\w.\[\]]+)(?: \(.*\))?$", rest)
    if not logic:
        fail(f"the change names no register: '{change}'")
    rest = rest[:logic.start()]
    path = logic["reg"].split(".")
    constant = re.match(r"bit (?P<bit>\d+) of a constant inverted in '(?P<context>.+)'$", rest, flags=re.S)
    if constant:
        name = constant_in(constant["context"])
        return {
            "file": place["file"],
            "line": int(place["line"]),
            "target": name,
            "value": None,
            "replacement": flipped_constant(name, int(constant["bit"])),
            "statement": None,
            "context": constant["context"],
            "instance": path[:-1],
            "register": re.sub(r"\[\d+\]$", "", path[-1]),
        }
    kind = re.match(r"(?:'(?P<expr>.+?)'|(?P<signal>[\w.]+(?:\[\d+\])?)) "
                    r"(?:stuck at (?P<value>[01])|(?P<inverted>inverted))"
                    r"(?: as the condition of '(?P<statement>.+)'| in '(?P<context>.+)')?$", rest, flags=re.S)
    if not kind:
        fail(f"unsupported change: '{change}'")
    target = kind["expr"] or re.sub(r"\[\d+\]$", "", kind["signal"].split(".")[-1])
    return {
        "file": place["file"],
        "line": int(place["line"]),
        "target": target,
        "value": kind["value"],
        "replacement": None,
        "statement": kind["statement"],
        "context": kind["context"],
        "instance": path[:-1],
        "register": re.sub(r"\[\d+\]$", "", path[-1]),
    }


def constant_in(context):
    # the one named constant or sized literal of the expression
    found = re.findall(r"\b\d+'[bdh][0-9a-fA-F_]+|\b[A-Z][A-Z0-9_]*\b", context)
    if len(found) != 1:
        fail(f"'{context}' holds {len(found)} constants, not one")
    return found[0]


def flipped_constant(name, bit):
    literal = re.fullmatch(r"(\d+)'([bdh])([0-9a-fA-F_]+)", name)
    if literal is None:
        return f"({name} ^ (1 << {bit}))"
    width, base, digits = int(literal[1]), literal[2], literal[3].replace("_", "")
    value = int(digits, {"b": 2, "d": 10, "h": 16}[base]) ^ (1 << bit)
    return f"{width}'d{value}"


def mutated_text(change, text):
    if change["replacement"] is not None:
        return change["replacement"]
    value = change["value"]
    return f"1'b{value}" if value is not None else f"!({text})"


def replace_once(text, old, new, where):
    pattern = re.escape(old) if not re.fullmatch(r"\w+", old) else rf"\b{old}\b"
    found = list(re.finditer(pattern, text))
    if len(found) != 1:
        fail(f"'{old}' found {len(found)} times in {where}")
    return text[:found[0].start()] + new + text[found[0].end():]


def condition_span(line):
    match = re.search(r"\bif\s*\(", line)
    if not match:
        return None
    depth = 0
    for index in range(match.end() - 1, len(line)):
        depth += {"(": 1, ")": -1}.get(line[index], 0)
        if depth == 0:
            return match.end(), index
    return None


def mutate_line(lines, index, change):
    target = change["target"]
    if change["statement"] is not None and change["statement"].lstrip().startswith(("if", "end")):
        where = index
    elif change["statement"] is not None:
        # the condition of an assignment is the nearest if above it that reads the target
        where = next((row for row in range(index, -1, -1)
                      if condition_span(lines[row])
                      and re.search(rf"\b{re.escape(target)}\b" if re.fullmatch(r"\w+", target)
                                    else re.escape(target), lines[row])), None)
        if where is None:
            fail(f"no if above line {index + 1} reads '{target}'")
    else:
        where = index
    line = lines[where]
    if change["statement"] is not None:
        span = condition_span(line)
        if span is None:
            fail(f"line {where + 1} holds no if")
        start, end = span
        condition = line[start:end]
        if condition.strip() == target:
            condition = mutated_text(change, target)
        else:
            condition = replace_once(condition, target, mutated_text(change, target), f"line {where + 1}")
        lines[where] = line[:start] + condition + line[end:]
    elif change["context"] is not None:
        context = change["context"]
        if context not in line:
            fail(f"'{context}' is not on line {where + 1}")
        new_context = replace_once(context, target, mutated_text(change, target), f"'{context}'")
        lines[where] = line.replace(context, new_context, 1)
    else:
        lines[where] = replace_once(line, target, mutated_text(change, target), f"line {where + 1}")


def block_span(lines, index):
    start = next((row for row in range(index, -1, -1) if re.match(r"\s*(always_ff|always_comb|always|assign)\b",
                                                                    lines[row])), None)
    if start is None:
        fail(f"line {index + 1} is in no procedure or assignment")
    if lines[start].lstrip().startswith("assign"):
        end = start
        while ";" not in lines[end]:
            end += 1
        return "assign", start, end
    if not lines[start].lstrip().startswith("always_ff"):
        fail(f"line {index + 1} is in a procedure other than always_ff")
    depth = 0
    for row in range(start, len(lines)):
        for word in re.findall(r"\b(begin|end)\b", lines[row]):
            depth += 1 if word == "begin" else -1
        if depth == 0 and row > start:
            if row < index:
                break
            return "always_ff", start, row
    fail(f"no end of the procedure around line {index + 1}")


def statements(block):
    # each nonblocking assignment, from its target to the semicolon
    text = "".join(block)
    found = []
    offset = 0
    for line in block:
        match = NONBLOCKING.match(line)
        if match:
            start = offset + match.start(2)
            depth = 0
            for position in range(start, len(text)):
                depth += {"(": 1, ")": -1, "{": 1, "}": -1, "[": 1, "]": -1}.get(text[position], 0)
                if text[position] == ";" and depth == 0:
                    found.append((start, position + 1, match.group(2)))
                    break
        offset += len(line)
    return text, found


def keep_only(block, keep):
    text, found = statements(block)
    for start, end, name in reversed(found):
        if keep(name):
            continue
        gap = re.sub(r"[^\n]", "", text[start:end])
        text = text[:start] + ";" + gap + text[end:]
    return text.splitlines(keepends=True)


def split_register(lines, index, change):
    kind, start, end = block_span(lines, index)
    register = change["register"]
    if kind == "assign":
        target = re.match(r"\s*assign\s+(\w+)", lines[start]).group(1)
        if target != register:
            fail(f"line {index + 1} assigns {target}, not {register}")
        mutate_line(lines, index, change)
        return lines
    block = lines[start:end + 1]
    _, found = statements(block)
    if register not in {name for _, _, name in found}:
        fail(f"the procedure around line {index + 1} does not assign {register}")
    # the sign-off mutant acts on the logic of one register, so that register's statements move to a copy
    # of the procedure, which alone gets the change
    others = keep_only(block, lambda name: name != register)
    own = keep_only(block, lambda name: name == register)
    mutate_line(own, index - start, change)
    return lines[:start] + others + ["\n"] + own + lines[end + 1:]


def instance_parameters(text, given):
    known = dict(item.split("=", 1) for item in given)
    parameters = {}
    for name, value in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", text):
        if re.fullmatch(r"\d+", value):
            parameters[name] = value
        elif value in known:
            parameters[name] = known[value]
        else:
            fail(f"the parameter {name} of the instance is '{value}', which no --parameter gives")
    return parameters


def file_of(files, module):
    found = [name for name in files if re.search(rf"^\s*module\s+{module}\b", Path(name).read_text(), flags=re.M)]
    if len(found) != 1:
        fail(f"{len(found)} design files hold module {module}")
    return found[0]


def instantiation(files, parent, instance):
    # the module name and parameters of one instance in the parent's source
    text = Path(file_of(files, parent)).read_text()
    pattern = rf"\b(\w+)(\s*#\s*\((?:[^()]|\([^()]*\))*\))?\s+{instance}\s*\("
    found = list(re.finditer(pattern, text))
    if len(found) != 1:
        fail(f"{parent} instantiates {instance} {len(found)} times")
    return found[0]


def module_of(lines, index):
    for row in range(index, -1, -1):
        match = re.match(r"\s*module\s+(\w+)", lines[row])
        if match:
            return match.group(1), row
    fail(f"line {index + 1} is in no module")


def main():
    parser = argparse.ArgumentParser(description="writes a copy of the rtl with one mutant of the sign-off check")
    parser.add_argument("table", help="mutants.csv of the sign-off mutant check")
    parser.add_argument("number", type=int)
    parser.add_argument("out", help="folder for the mutated sources")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--files", help="file that gets the mutated file list, one a line")
    parser.add_argument("--summary", help="shell file that sets the module, its mutated copy and its parameters")
    parser.add_argument("--parameter", action="append", default=[], metavar="NAME=VALUE",
                        help="a parameter of the top, to resolve those of the instance")
    args = parser.parse_args()

    change = parse_change(read_change(args.table, args.number))
    design = json.loads(Path(args.design).read_text())
    files = list(design["files"])
    if change["file"] not in files:
        fail(f"{change['file']} is not a design file")
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    lines = Path(change["file"]).read_text().splitlines(keepends=True)
    index = change["line"] - 1
    module, header = module_of(lines, index)
    lines = split_register(lines, index, change)

    instance = change["instance"]
    top = design["top"]
    if any(not re.fullmatch(r"\w+", name) for name in instance):
        fail(f"instance {'.'.join(instance)} passes through a generate block")
    if instance and module != top:
        # only the named instance gets the mutant, through renamed copies of its module and of each module above it
        parents = [top]
        for name in instance[:-1]:
            parents.append(instantiation(files, parents[-1], name).group(1))
        found = instantiation(files, parents[-1], instance[-1])
        if found.group(1) != module:
            fail(f"{instance[-1]} in {parents[-1]} is a {found.group(1)}, not a {module}")
        parameters = instance_parameters(found.group(2) or "", args.parameter)

        renamed = f"{module}__mutant"
        lines[header] = re.sub(rf"\bmodule\s+{module}\b", f"module {renamed}", lines[header], count=1)
        copy = out / f"{renamed}.sv"
        copy.write_text("".join(lines))
        written = [str(copy)]
        child = renamed
        for level in range(len(instance) - 1, -1, -1):
            parent = parents[level]
            parent_file = file_of(files, parent)
            text = Path(parent_file).read_text()
            found = instantiation(files, parent, instance[level])
            text = text[:found.start(1)] + child + text[found.end(1):]
            if level == 0:
                path = out / Path(parent_file).name
            else:
                child = f"{parent}__mutant"
                text = re.sub(rf"^(\s*)module\s+{parent}\b", rf"\1module {child}", text, count=1, flags=re.M)
                path = out / f"{child}.sv"
            path.write_text(text)
            written.append(str(path))
        place = files.index(file_of(files, top))
        files[place:place + 1] = written
    else:
        renamed = module
        parameters = dict(item.split("=", 1) for item in args.parameter) if module == top else {}
        copy = out / Path(change["file"]).name
        copy.write_text("".join(lines))
        files = [str(copy) if name == change["file"] else name for name in files]

    if args.files:
        Path(args.files).write_text("\n".join(files) + "\n")
    if args.summary:
        words = " ".join(f"{name}={value}" for name, value in parameters.items())
        Path(args.summary).write_text(f"module={module}\nmutated_module={renamed}\n"
                                      f"instance={'.'.join(instance)}\nregister={change['register']}\n"
                                      f"module_parameters='{words}'\n")
    print(f"mutant {args.number}: {module} line {change['line']}, {'.'.join(instance) or top}.{change['register']}")


if __name__ == "__main__":
    main()
