#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

from apply_mutant import block_span, keep_only


def fail(message):
    sys.exit(f"error: {message}")


def substitute(text, old, new):
    if text.count(old) != 1:
        fail(f"'{old.strip()}' found {text.count(old)} times")
    return text.replace(old, new)


def rename(text, old, new):
    return re.sub(rf"\b{old}\b", new, text)


def rename_module(text, old, new):
    text, count = re.subn(rf"^module {old}\b", f"module {new}", text, count=1, flags=re.M)
    if count != 1:
        fail(f"no module {old}")
    return text


def append(text, addition):
    end = text.rindex("endmodule")
    return text[:end] + addition + "\n" + text[end:]


def register_block(text, register, line):
    # the statements of one register in the procedure that holds the given line
    lines = text.splitlines(keepends=True)
    index = next((number for number, content in enumerate(lines) if line in content), None)
    if index is None:
        fail(f"no line holds '{line}'")
    _, start, end = block_span(lines, index)
    return "".join(keep_only(lines[start:end + 1], lambda name: name == register))


def word(name, design, net, width):
    if width == 1:
        return f"word {name} = {design}:{net}"
    return f"word {name} = " + " ".join(f"{design}:{net}[{bit}]" for bit in range(width - 1, -1, -1))


def frame_packer_xgem_left(golden, instance, files):
    """The mutant loads xgem_left with the pli at every header byte, the rtl at the last one only.

    Golden copies of xgem_left and of the two block-end flags it feeds are added to the mutant, and
    read by nothing. The rtl's registers map onto these copies, and invariants bound the mutant's own.
    xgem_left and xgem_phase have no reset, so the copies agree with the mutant only from the first
    lane start after a reset, which a further register marks.
    """
    packer = files["frame_packer__mutant"]
    copy = rename(register_block(golden["frame_packer"], "xgem_left", "xgem_left <= xgem_pli;"),
                  "xgem_left", "xgem_left_golden")
    packer = append(packer, "\n  // golden copies, read by nothing\n"
                    "  (* keep *) logic [12:0] xgem_left_golden;\n"
                    "  (* keep *) logic        pick_block_end_golden;\n"
                    "  (* keep *) logic        lane_block_end_golden;\n"
                    "  (* keep *) logic        lane_started;\n\n" + copy +
                    "\n  always_ff @(posedge clk) begin\n"
                    "    pick_block_end_golden <= offset[3:0] == 4'hF || xgem_left_golden == 13'd1;\n"
                    "    lane_block_end_golden <= pick_block_end_golden;\n"
                    "    lane_started <= rst_n && (lane_started || state == LANE_START);\n"
                    "  end\n")
    files["frame_packer__mutant"] = packer

    path = f"{instance}."
    lines = [word("a_left", "A", path + "xgem_left", 13),
             word("s_left_golden", "source", path + "xgem_left_golden", 13),
             "map a_left = s_left_golden"]
    for name in ("pick_block_end", "lane_block_end"):
        lines += [word(f"a_{name}", "A", path + name, 1),
                  word(f"s_{name}_golden", "source", path + name + "_golden", 1),
                  f"map a_{name} = s_{name}_golden"]
    lines += [word("s_started", "source", path + "lane_started", 1),
              word("s_state", "source", path + "state", 3),
              word("s_left", "source", path + "xgem_left", 13),
              word("s_phase", "source", path + "xgem_phase", 2),
              # no data cycle before the first lane start (LANE_OFF, LANE_PHASE, LANE_FREEZE, LANE_START)
              "inv s_started | (s_state == 3'd0) | (s_state == 3'd1) | (s_state == 3'd2) | (s_state == 3'd3)",
              # apart only while a header is awaited or sent (XGEM_NEED, XGEM_HEADER)
              "inv (s_left == s_left_golden) | (s_phase == 2'd0) | (s_phase == 2'd1) | ~s_started"]
    for name, valid in (("pick_block_end", "pick_encrypt"), ("lane_block_end", "lane_encrypt")):
        lines += [word(f"s_{name}", "source", path + name, 1),
                  word(f"s_{valid}", "source", path + valid, 1),
                  f"inv (s_{name} == s_{name}_golden) | ~s_{valid}"]
    return lines, []


def placement_scheduler_req_index(golden, instance, files, round_units):
    """The mutant loads req_index in cycles without a request, where the rtl holds it.

    The index and every register of the round units that a block passes through may then differ,
    but only while the valid flag that travels with them is low. Their names get a suffix in the
    mutant, so that eqcheck pairs them by the invariants and not by name.
    """
    suffix = "__mutant"
    files["placement_scheduler__mutant"] = rename(files["placement_scheduler__mutant"], "req_index", "req_index" + suffix)
    unit = golden["aes_round_unit"]
    for name in ("state", "result_block"):
        unit = rename(unit, name, name + suffix)
    unit = substitute(unit, "    aes_sbox u_sbox (\n      .clk      (clk),\n      .in_byte  (state",
                      "    aes_sbox__mutant u_sbox (\n      .clk      (clk),\n      .in_byte  (state")
    files["aes_round_unit"] = unit
    files["keystream_engine"] = rename(golden["keystream_engine"], "result_block", "result_block" + suffix)
    sbox = rename_module(golden["aes_sbox"], "aes_sbox", "aes_sbox__mutant")
    for name in ("high_q", "sum_q", "norm_inv_q"):
        sbox = rename(sbox, name, name + suffix)
    files["aes_sbox__mutant"] = sbox

    groups = [(f"{instance}.req_index", f"{instance}.req_valid", 14)]
    for index in range(round_units):
        path = f"u_engine.g_unit[{index}].u_round_unit."
        groups += [(path + "state", path + "in_valid", 128), (path + "result_block", path + "result_valid", 128)]
        for byte in range(16):
            for name in ("high_q", "sum_q", "norm_inv_q"):
                groups.append((f"{path}g_state_sbox[{byte}].u_sbox.{name}", path + "mid_valid", 4))
    lines = []
    for number, (register, valid, width) in enumerate(groups):
        lines += [word(f"a{number}", "A", register, width),
                  word(f"s{number}", "source", register + suffix, width),
                  word(f"v{number}", "A", valid, 1),
                  f"inv (s{number} == a{number}) | ~v{number}"]
    renames = []
    for number, (register, valid, width) in enumerate(groups):
        renames += [word(f"a{number}", "A", register, width),
                    word(f"s{number}", "source", register + suffix, width),
                    f"map a{number} = s{number}"]
    return lines, renames


RELATIONS = {
    ("frame_packer", "xgem_left"): frame_packer_xgem_left,
    ("placement_scheduler", "req_index"): placement_scheduler_req_index,
}


def main():
    parser = argparse.ArgumentParser(description="adds to a mutated copy of the rtl what a proof of its relation "
                                                 "to the rtl needs, and writes the lines of that relation")
    parser.add_argument("module")
    parser.add_argument("register")
    parser.add_argument("instance")
    parser.add_argument("files", help="the file list of the mutated copy, rewritten in place")
    parser.add_argument("out", help="folder of the mutated copy")
    parser.add_argument("hints", help="file that gets the lines of the relation")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--round-units", type=int, default=2)
    parser.add_argument("--renames", help="file that gets the lines pairing renamed registers with the mutant's own")
    args = parser.parse_args()

    relation = RELATIONS.get((args.module, args.register))
    if relation is None:
        fail(f"no relation is written for {args.module}.{args.register}")
    design = json.loads(Path(args.design).read_text())
    golden = {Path(name).stem: Path(name).read_text() for name in design["files"]}
    names = Path(args.files).read_text().split()
    files = {Path(name).stem: Path(name).read_text() for name in names}
    extra = {"round_units": args.round_units} if args.module == "placement_scheduler" else {}
    lines, renames = relation(golden, args.instance, files, **extra)

    out = Path(args.out)
    top = next(name for name in names if Path(name).stem == design["top"])
    for stem, text in files.items():
        path = next((name for name in names if Path(name).stem == stem), None)
        if path is not None and Path(path).read_text() == text:
            continue
        written = out / f"{stem}.sv"
        written.write_text(text)
        if path is None:
            names.insert(names.index(top), str(written))
        else:
            names[names.index(path)] = str(written)
    Path(args.files).write_text("\n".join(names) + "\n")
    Path(args.hints).write_text("\n".join(lines) + "\n")
    if args.renames:
        Path(args.renames).write_text("".join(line + "\n" for line in renames))


if __name__ == "__main__":
    main()
