# Layout picture of a DEF for the documents: klayout -zz -r flow/scripts/picture.py -rd def_file=... -rd png=...
# or of the shape list from clock_picture.tcl: -rd shapes=... instead of def_file
import glob
import os

import pya

if "shapes" in globals():
    # group: colour, frame width (px); the floorplan is drawn as faint outlines, and the legend's
    # texts sit on a white layer so that their origin marks do not show
    styles = {
        "floorplan": (0xb4b4b4, 1),
        "trunk": (0x1f4fb4, 2),
        "tap": (0xe07800, 2),
        "gate": (0xc81e1e, 2),
        "label": (0xffffff, 1),
    }
    legend = (("trunk", "clock trunk"), ("tap", "taps"), ("gate", "tile gates"))

    layout = pya.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("clock")
    layers = {group: layout.layer(index, 0) for index, group in enumerate(styles)}
    boxes = []
    with open(shapes) as listing:
        for line in listing:
            group, kind, x0, y0, x1, y1 = line.split()
            boxes.append((group, kind, pya.DBox(float(x0), float(y0), float(x1), float(y1))))
    die = next(box for group, kind, box in boxes if kind == "die")
    size = int(globals().get("size", 800))
    pixel = die.width() / size

    # Cells are a few um wide, so each is drawn as a marker at least marker_pixels wide.
    marker_pixels = 5
    for group, kind, box in boxes:
        if kind in ("cell", "buffer"):
            grow_x = max(0.0, marker_pixels * pixel - box.width()) / 2
            grow_y = max(0.0, marker_pixels * pixel - box.height()) / 2
            box = box.enlarged(grow_x, grow_y)
        top.shapes(layers[group]).insert(box)

    # legend below the die
    row = die.bottom - 10 * pixel
    x = die.left + 4 * pixel
    for group, text in legend:
        top.shapes(layers[group]).insert(pya.DBox(x, row - 3 * pixel, x + 6 * pixel, row + 3 * pixel))
        label = pya.DText(text, x + 16 * pixel, row)
        label.valign = pya.VAlign.VAlignCenter
        top.shapes(layers["label"]).insert(label)
        x += (len(text) * 7 + 44) * pixel
    window = pya.DBox(die.left - pixel, row - 9 * pixel, die.right + pixel, die.top + pixel)

    view = pya.LayoutView()
    view.show_layout(layout, False)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-color", "#000000")
    for group, (color, width) in styles.items():
        node = pya.LayerPropertiesNode()
        node.source = f"{layout.get_info(layers[group]).layer}/0@1"
        node.frame_color = color
        node.fill_color = 0xf2f2f2 if group == "floorplan" else color
        node.dither_pattern = 0
        node.width = width
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_box(window)
    view.save_image(png, size, round(size * window.height() / window.width()))
else:
    platform = os.path.expandvars("$FLOW_HOME/platforms/asap7")
    lefs = [f"{platform}/lef/asap7_tech_1x_201209.lef"]
    lefs += sorted(glob.glob(f"{platform}/lef/asap7sc7p5t_28_*_1x_220121a.lef"))
    lefs += [f"{platform}/lef/fakeram7_256x32.lef"]
    lefs += [os.path.abspath(name) for name in extra_lefs.split(",") if name] if "extra_lefs" in globals() else []

    options = pya.LoadLayoutOptions()
    options.lefdef_config.macro_resolution_mode = 1
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.read_lef_with_def = False

    view = pya.LayoutView()
    view.load_layout(def_file, options, True)
    view.max_hier()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")

    if globals().get("style") == "routing":
        # Cells other than fillers, decaps and tap cells are filled grey, with M4, M5 and the pins
        # over them. M2 and M3 are left out, since at this scale they cover the whole block.
        layout = view.active_cellview().layout()
        for cell in layout.each_cell():
            if cell.name.startswith(("FILLER", "DECAP", "TAPCELL")):
                view.hide_cell(cell.cell_index(), 0)
        view.set_config("inst-visible", "false")
        sources = {info.name: f"{info.layer}/{info.datatype}@1" for info in layout.layer_infos()}
        view.clear_layers()
        for name, levels, color, solid in (
            ("OUTLINE", " #1..", 0xa0a0a0, True),
            ("M4", "", 0x8cc9c2, False),
            ("M5", "", 0xe07800, False),
            ("M4.PIN", "", 0x202020, True),
            ("M5.PIN", "", 0x202020, True),
            ("OUTLINE", " #0..1", 0x000000, False),
        ):
            node = pya.LayerPropertiesNode()
            node.source = sources[name] + levels
            node.frame_color = color
            node.fill_color = color
            node.dither_pattern = 0 if solid else 1
            view.insert_layer(view.end_layers(), node)
    else:
        # draw cells and lower metal only, so the placement stays readable
        for layer in view.each_layer():
            name = layer.source
            layer.visible = any(tag in name for tag in ("M1 ", "M2 ", "M3 ", "M4 ", "M5 ", "OUTLINE", "PR_bndry", "COMP", "BLOCK"))

    view.zoom_fit()
    size = int(globals().get("size", 800))
    box = view.active_cellview().cell.dbbox()
    view.save_image(png, size, max(64, int(size * box.height() / box.width())))
