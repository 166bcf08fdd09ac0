"""Halo and sensor supplies in a layout's GDS, at the places its DEF gives."""

import argparse
import sys

import klayout.db as db

# Drawing layers of the kit's metal stack, with the cut below each metal
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}
CUTS = {"Metal2": 19, "Metal3": 29, "Metal4": 49, "Metal5": 66, "TopMetal1": 125, "TopMetal2": 133}
BOUNDARY = 189
SEAL_OUTLINE = (39, 4)


def read_geometry(path):
    """Give the geometry file's lines as lists of words."""
    with open(path) as geometry:
        return [line.split() for line in geometry if line.strip()]


def check_halo(layout, top, geometry):
    """Count the shapes in the regions that are neither the macro's nor a
    sensor supply's straight strap; give the number found."""
    regions = {words[1]: db.DBox(*map(float, words[2:6])) for words in geometry if words[0] == "region"}
    macro = next(words[1] for words in geometry if words[0] == "macro")
    columns = [(words[1], float(words[2]), float(words[3])) for words in geometry if words[0] == "column"]
    pin_bottom = {words[1]: float(words[2]) for words in geometry if words[0] == "pin_bottom"}
    kinds = {}
    found = 0
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        if info.layer == BOUNDARY or (info.layer, info.datatype) == SEAL_OUTLINE:
            continue
        for name, region in regions.items():
            shapes = db.RecursiveShapeIterator(layout, top, layer_index, region.to_itype(layout.dbu), False)
            if layout.has_cell(macro):
                shapes.unselect_cells(macro)
            for shape in shapes.each():
                if shape.shape().is_text():
                    continue
                box = shape.shape().dbbox().transformed(shape.dtrans())
                if not box.overlaps(region):
                    continue
                # The sensor supplies run in their columns on any metal and
                # cut through the top halo, and on TopMetal2 alone onto the pins
                sensor_layer = info.layer in METALS.values() or info.layer in CUTS.values()
                if name == "top_halo" and sensor_layer and any(
                        box.left >= left and box.right <= right for net, left, right in columns):
                    continue
                if info.layer == METALS["TopMetal2"] and name == "pixel_area" and any(
                        box.left >= left and box.right <= right and box.bottom >= pin_bottom[net]
                        for net, left, right in columns):
                    continue
                if found < 20:
                    print(f"gds: {name} holds a shape on {info.layer}/{info.datatype} at {box.left:.2f} {box.bottom:.2f}")
                kinds[(name, f"{info.layer}/{info.datatype}")] = kinds.get((name, f"{info.layer}/{info.datatype}"), 0) + 1
                found += 1
    for (name, layer), count in sorted(kinds.items()):
        print(f"gds: {count} shapes on {layer} in {name}")
    return found


def check_supplies(layout, top, geometry):
    """Probe the pins' nets in the metal connectivity of the window; give the
    number of faults."""
    # Copy the metal and cuts of the window, flat, into a layout of their own,
    # since the extractor takes no clipped layout
    window = db.DBox(*map(float, next(words[1:5] for words in geometry if words[0] == "window")))
    clip = db.Region(window.to_itype(layout.dbu))
    band = db.Layout()
    band.dbu = layout.dbu
    band_top = band.create_cell("window")
    for number in list(METALS.values()) + list(CUTS.values()):
        shapes = db.Region(db.RecursiveShapeIterator(layout, top, layout.layer(number, 0), clip[0].bbox(), False))
        band_top.shapes(band.layer(number, 0)).insert(shapes & clip)
    netlist = db.LayoutToNetlist(db.RecursiveShapeIterator(band, band_top, []))
    metals = {name: netlist.make_layer(band.layer(number, 0), name) for name, number in METALS.items()}
    names = list(METALS)
    for name in names:
        netlist.connect(metals[name])
    for lower, upper in zip(names, names[1:]):
        cut = netlist.make_layer(band.layer(CUTS[upper], 0), f"{upper}_cut")
        netlist.connect(metals[lower], cut)
        netlist.connect(cut, metals[upper])
    netlist.extract_netlist()

    # Group the probes of each supply by the nets they land on
    landed = {}
    for words in geometry:
        if words[0] != "probe" or words[3] not in metals:
            continue
        supply, owner, layer, x, y = words[1], words[2], words[3], float(words[4]), float(words[5])
        if not window.contains(db.DPoint(x, y)):
            continue
        net = netlist.probe_net(metals[layer], db.DPoint(x, y))
        if net is not None:
            landed.setdefault(net.cluster_id, set()).add((supply, owner.split(":")[0]))
    faults = 0
    sensors = ("AVDD", "AVSS", "VRST")
    for members in landed.values():
        supplies = {supply for supply, owner in members}
        if len(supplies) > 1 and supplies & set(sensors):
            print(f"gds: {', '.join(sorted(supplies))} share metal at {', '.join(sorted({owner for _, owner in members}))[:200]}")
            faults += 1
    for sensor in sensors:
        owners = [members for members in landed.values() if any(supply == sensor for supply, _ in members)]
        joined = [members for members in owners if any(supply == sensor and owner.startswith("u_pad")
                                                       for supply, owner in members)
                  and any(supply == sensor and not owner.startswith("u_pad") for supply, owner in members)]
        if not joined:
            print(f"gds: no metal joins a {sensor} pad to the macro's {sensor} pins")
            faults += 1
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("check", choices=("halo", "supplies"))
    parser.add_argument("geometry")
    parser.add_argument("gds")
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.read(arguments.gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"gds: {len(tops)} top cells in {arguments.gds}")
    geometry = read_geometry(arguments.geometry)
    if arguments.check == "halo":
        found = check_halo(layout, tops[0], geometry)
        print(f"gds: {found} shapes in the halo or over the pixels in {arguments.gds}")
    else:
        found = check_supplies(layout, tops[0], geometry)
        print(f"gds: {found} sensor supply faults in {arguments.gds}")
    sys.exit(1 if found else 0)


if __name__ == "__main__":
    main()
