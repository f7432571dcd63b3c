import re
import sys
import xml.etree.ElementTree as tree

import pya

# inputs come as -rd name=value
threads = int(globals().get("threads", "4"))
top_name = globals().get("top", "iowa_mqm")

# layer order of the kit, bottom of the stack first
order = []
for properties in tree.parse(layers).getroot().iter("properties"):
    name = properties.findtext("name") or ""
    source = re.match(r"\s*(\d+)/(\d+)", properties.findtext("source") or "")
    if source and "." in name:
        order.append((name.split(".")[0], int(source.group(1))))
names = {}
for name, number in order:
    names.setdefault(number, name)
stack = [name for name, number in order]
if "Metal1" not in stack or "TopMetal2" not in stack:
    print("xor: %s names no Metal1 or TopMetal2" % layers)
    sys.exit(1)

# only Metal1 to TopMetal2 and the vias between them may change
last = len(stack) - 1 - stack[::-1].index("TopMetal2")
metal = set(number for name, number in order[stack.index("Metal1"):last + 1])


def load(path):
    layout = pya.Layout()
    layout.read(path)
    cell = layout.cell(top_name)
    if cell is None:
        print("xor: %s has no cell %s" % (path, top_name))
        sys.exit(1)
    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        found[(info.layer, info.datatype)] = index
    return layout, cell, found


before, before_top, before_layers = load(a0)
after, after_top, after_layers = load(a1)
store = pya.DeepShapeStore()
store.threads = threads


def shapes(cell, layers, key, texts):
    if key not in layers:
        return pya.Texts() if texts else pya.Region()
    shapes_iter = cell.begin_shapes_rec(layers[key])
    if texts:
        return pya.Texts(shapes_iter, store)
    return pya.Region(shapes_iter, store)


failed = []
print("%-18s %-8s %12s %12s %10s  %s" % ("layer", "gds", "A0", "A1", "xor", "rule"))
for key in sorted(set(before_layers) | set(after_layers)):
    checked = key[0] not in metal
    region_before = shapes(before_top, before_layers, key, False)
    region_after = shapes(after_top, after_layers, key, False)
    difference = (region_before ^ region_after).count()
    count_before = region_before.count()
    count_after = region_after.count()

    # labels are compared by place, as small boxes
    text_before = shapes(before_top, before_layers, key, True)
    text_after = shapes(after_top, after_layers, key, True)
    if text_before.count() or text_after.count():
        difference += (text_before.polygons(1) ^ text_after.polygons(1)).count()
        count_before += text_before.count()
        count_after += text_after.count()

    rule = "must match" if checked else "metal, may change"
    print("%-18s %-8s %12d %12d %10d  %s" % (
        names.get(key[0], "unnamed"), "%d/%d" % key, count_before, count_after, difference, rule))
    if checked and difference:
        failed.append("%s %d/%d" % ((names.get(key[0], "unnamed"),) + key))

if failed:
    print("xor: FAIL, %d layers outside Metal1 to TopMetal2 differ: %s" % (len(failed), ", ".join(failed)))
    sys.exit(1)
print("xor: PASS, no difference outside Metal1 to TopMetal2")
