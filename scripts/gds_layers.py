import argparse
import re
import sys

import klayout.db as kdb


def load(path):
    layout = kdb.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"FAIL {path} has {len(tops)} top cells")
    return layout, tops[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--names", help="the kit's layer properties file, for the layer names")
    arguments = parser.parse_args()

    names = {}
    if arguments.names:
        text = open(arguments.names).read()
        for name, source in re.findall(r"<name>([^<]*)</name>\s*<source>([^<@]*)@", text):
            names[source.strip()] = " ".join(name.split()[3:])

    start, start_top = load(arguments.start)
    final, final_top = load(arguments.final)
    keys = sorted({(info.layer, info.datatype) for layout in (start, final) for info in layout.layer_infos()})
    if not keys:
        sys.exit("FAIL no layers read")

    # each layer flattened in both files and compared shape by shape, and its texts by string and place
    differ = []
    for layer, datatype in keys:
        regions = []
        texts = []
        for layout, top in ((start, start_top), (final, final_top)):
            index = layout.find_layer(layer, datatype)
            if index is None:
                regions.append(kdb.Region())
                texts.append(set())
                continue
            regions.append(kdb.Region(top.begin_shapes_rec(index)))
            texts.append({(text.string, text.x, text.y) for text in kdb.Texts(top.begin_shapes_rec(index)).each()})
        added = regions[1] - regions[0]
        removed = regions[0] - regions[1]
        moved_texts = len(texts[0] ^ texts[1])
        label = names.get(f"{layer}/{datatype}", "")
        if added.count() == 0 and removed.count() == 0 and moved_texts == 0:
            print(f"same    {layer}/{datatype} {label}")
            continue
        dbu = final.dbu
        differ.append(f"{layer}/{datatype} {label}".strip())
        print(f"differs {layer}/{datatype} {label}: {added.count()} shapes added ({added.area() * dbu * dbu:.4f} um2), "
              f"{removed.count()} removed ({removed.area() * dbu * dbu:.4f} um2), {moved_texts} texts differ")
    print(f"layers compared: {len(keys)}, differing: {len(differ)}" + (": " + ", ".join(differ) if differ else ""))


if __name__ == "__main__":
    main()
