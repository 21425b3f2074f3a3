#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

# LEF blocks that end with "END name"
BLOCK_START = re.compile(r"^(LAYER|VIA|VIARULE)\s+(\S+)")
LAYER_LINE = re.compile(r"^\s*LAYER\s+(\S+)\s*;")
RCX_HEADER = re.compile(r"^Metal (\d+) (RESOVER|OVER|UNDER|DIAGUNDER|OVERUNDER)\b(.*)$")


def split_lef(text):
    chunks = []
    lines = text.splitlines(keepends=True)
    index = 0
    while index < len(lines):
        match = BLOCK_START.match(lines[index])
        if not match:
            chunks.append((None, None, [lines[index]]))
            index += 1
            continue
        kind, name = match.groups()
        end = index + 1
        while end < len(lines) and not re.match(rf"^END\s+{re.escape(name)}\b", lines[end]):
            end += 1
        if end == len(lines):
            sys.exit(f"cut_stack: no END for {kind} {name}")
        chunks.append((kind, name, lines[index:end + 1]))
        index = end + 1
    return chunks


def routing_order(chunks):
    order = []
    for kind, name, body in chunks:
        if kind == "LAYER" and any(re.match(r"^\s*TYPE\s+(ROUTING|CUT)\b", line) for line in body):
            order.append(name)
    return order


def cut_lef(text, top):
    chunks = split_lef(text)
    order = routing_order(chunks)
    if top not in order:
        sys.exit(f"cut_stack: {top} is not a layer of the technology LEF")
    removed = order[order.index(top) + 1:]
    kept = []
    for kind, name, body in chunks:
        if kind == "LAYER" and name in removed:
            continue
        if kind in ("VIA", "VIARULE"):
            used = {m.group(1) for m in map(LAYER_LINE.match, body) if m}
            if used & set(removed):
                continue
        kept.extend(body)
    result = "".join(kept)
    for layer in removed:
        if re.search(rf"^\s*LAYER\s+{re.escape(layer)}\s*;", result, re.M):
            sys.exit(f"cut_stack: {layer} is still named in the LEF")
    metals = [name for name in order[:order.index(top) + 1] if name.startswith("M")]
    return result, removed, len(metals)


def cut_set_rc(text, removed):
    kept = []
    for line in text.splitlines(keepends=True):
        match = re.search(r"-(?:layer|via)\s+(\S+)", line)
        if line.lstrip().startswith("set_layer_rc") and match and match.group(1) in removed:
            continue
        kept.append(line)
    return "".join(kept)


def cut_tracks(text, removed):
    kept = []
    for line in text.splitlines(keepends=True):
        words = line.split()
        if len(words) > 1 and words[0] == "make_tracks" and words[1] in removed:
            continue
        kept.append(line)
    return "".join(kept)


def cut_rcx(text, metal_count):
    lines = text.splitlines(keepends=True)
    header_count = re.search(r"^LayerCount (\d+)", text, re.M)
    if not header_count:
        sys.exit("cut_stack: extraction rules have no LayerCount")

    # Sections run from one Metal header to the next
    preamble, sections, tail = [], [], []
    current = None
    for line in lines:
        if RCX_HEADER.match(line):
            current = [line]
            sections.append(current)
        elif line.startswith("END DensityModel"):
            current = None
            tail.append(line)
        elif current is not None:
            current.append(line)
        elif sections:
            tail.append(line)
        else:
            preamble.append(line)

    # Drop every table that names a metal above the new top
    kept = []
    for section in sections:
        metal, kind, rest = RCX_HEADER.match(section[0]).groups()
        numbers = [int(n) for n in re.findall(r"\d+", rest)]
        if int(metal) > metal_count or any(n > metal_count for n in numbers):
            continue
        kept.append((int(metal), kind, bool(numbers), section))

    # A group header left without tables ends like the old top metal's
    output = []
    for position, (metal, kind, has_numbers, section) in enumerate(kept):
        if has_numbers or kind in ("RESOVER", "OVER"):
            output.extend(section)
            continue
        following = kept[position + 1] if position + 1 < len(kept) else None
        table_kind = "OVER" if kind == "OVERUNDER" else kind
        if following and following[0] == metal and following[2] and following[1] == table_kind:
            output.extend(section)
            continue
        if kind == "OVERUNDER":
            continue
        output.append(section[0])
        output.append("WIDTH Table 0 entries: \n\n")

    text_out = "".join(preamble + output + tail)
    text_out = re.sub(r"^LayerCount \d+", f"LayerCount {metal_count}", text_out, count=1, flags=re.M)
    return text_out


def cut_klayout_tech(text, removed, lef_files):
    def keep_entry(entry):
        name = entry.strip().strip("'").split(":")[0].strip().split(".")[0]
        return name not in removed

    def rewrite_map(match):
        entries = [entry for entry in match.group(1).split(";") if entry.strip()]
        return "layer_map(" + ";".join(e for e in entries if keep_entry(e)) + ")"

    text = re.sub(r"layer_map\(([^)]*)\)", rewrite_map, text)
    kept = []
    for line in text.splitlines(keepends=True):
        connection = re.search(r"<connection>([^<]*)</connection>", line)
        symbol = re.search(r"<symbols>(\w+)=", line)
        if connection and set(connection.group(1).split(",")) & set(removed):
            continue
        if symbol and symbol.group(1) in removed:
            continue
        kept.append(line)
    text = "".join(kept)
    lef_xml = "".join(f"<lef-files>{path}</lef-files>" for path in lef_files)
    text = re.sub(r"<lef-files>.*?</lef-files>\s*", "", text)
    text = text.replace("</lefdef>", f"{lef_xml}\n  </lefdef>", 1)
    return re.sub(r"<base-path>.*?</base-path>", "<base-path></base-path>", text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", required=True, type=pathlib.Path)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--top", default="M7")
    parser.add_argument("--lef", nargs="*", default=[], help="cell and macro LEFs for the KLayout technology")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()

    platform = args.platform
    out = args.out
    out.mkdir(parents=True, exist_ok=True)

    lef, removed, metal_count = cut_lef((platform / args.tech_lef).read_text(), args.top)
    (out / "tech.lef").write_text(lef)
    (out / "removed_layers.txt").write_text("\n".join(removed) + "\n")

    (out / "setRC.tcl").write_text(cut_set_rc((platform / "setRC.tcl").read_text(), removed))
    (out / "rcx_patterns.rules").write_text(cut_rcx((platform / "rcx_patterns.rules").read_text(), metal_count))
    (out / "tracks.tcl").write_text(cut_tracks((platform / "openRoad/make_tracks.tcl").read_text(), removed))

    lef_files = [str((out / "tech.lef").resolve())] + [str(pathlib.Path(p).resolve()) for p in args.lef]
    klayout = cut_klayout_tech((platform / "KLayout/asap7.lyt").read_text(), removed, lef_files)
    (out / "asap7.lyt").write_text(klayout)
    (out / "asap7.lyp").write_text((platform / "KLayout/asap7.lyp").read_text())

    print(f"cut_stack: removed {' '.join(removed)}; {metal_count} metals kept in {out}")


if __name__ == "__main__":
    main()
