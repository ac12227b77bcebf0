import klayout.db as db
import klayout.lay as lay

# Blue through green and yellow to red, one colour a band.
BAND_COLOURS = [0x2040c0, 0x2080e0, 0x20b0d0, 0x30c0a0, 0x60c060, 0xa0d040, 0xe0d030, 0xf0a030, 0xf06020, 0xd02020]
OUTLINE_COLOUR = 0x000000
MARK_COLOUR = 0x808080


def render(path, die, values, blocks, marks, title, unit="mV", width=1400):
    """Draws a value map of a die: each (x0, y0, x1, y1, value) box in the band of its value,
    blocks as outlines, marks as open squares, a title and a legend of the bands."""
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("map")
    low = min(value for *_, value in values)
    high = max(value for *_, value in values)
    span = (high - low) or 1.0
    bands = []
    for index, colour in enumerate(BAND_COLOURS):
        bands.append(layout.layer(db.LayerInfo(index + 1, 0)))
    outline_layer = layout.layer(db.LayerInfo(100, 0))
    mark_layer = layout.layer(db.LayerInfo(101, 0))
    text_layer = layout.layer(db.LayerInfo(102, 0))

    for x0, y0, x1, y1, value in values:
        band = min(len(bands) - 1, int((value - low) / span * len(bands)))
        top.shapes(bands[band]).insert(db.DBox(x0, y0, x1, y1))
    frame = max(die[2] - die[0], die[3] - die[1]) / 400
    for x0, y0, x1, y1 in [die] + blocks:
        outer = db.DBox(x0, y0, x1, y1)
        inner = db.DBox(x0 + frame, y0 + frame, x1 - frame, y1 - frame)
        top.shapes(outline_layer).insert(db.Region(outer.to_itype(layout.dbu)) - db.Region(inner.to_itype(layout.dbu)))
    for x0, y0, x1, y1 in marks:
        outer = db.DBox(x0, y0, x1, y1)
        inner = db.DBox(x0 + frame, y0 + frame, x1 - frame, y1 - frame)
        top.shapes(mark_layer).insert(db.Region(outer.to_itype(layout.dbu)) - db.Region(inner.to_itype(layout.dbu)))

    # TITLE AND LEGEND
    height = die[3] - die[1]
    line = height / 14
    text_y = die[3] + line * (len(title) + 0.5)
    for text in title:
        top.shapes(text_layer).insert(db.DText(text, db.DTrans(die[0], text_y)))
        text_y -= line
    key_width = (die[2] - die[0]) / len(bands)
    for index, band in enumerate(bands):
        x0 = die[0] + index * key_width
        top.shapes(band).insert(db.DBox(x0, die[1] - 2.2 * line, x0 + key_width * 0.9, die[1] - 1.2 * line))
        start = low + span * index / len(bands)
        top.shapes(text_layer).insert(db.DText(f"{start:.2f}", db.DTrans(x0, die[1] - 3.2 * line)))
    top.shapes(text_layer).insert(db.DText(f"{unit}, bands from the value shown", db.DTrans(die[0], die[1] - 4.4 * line)))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-color", "#000000")
    view.set_config("default-text-size", str(line * 0.6))
    view.set_config("text-font", "0")
    view.show_layout(layout, False)
    view.clear_layers()
    for index, band in enumerate(bands):
        add_layer(view, index + 1, BAND_COLOURS[index], fill=True)
    add_layer(view, 100, OUTLINE_COLOUR, fill=True)
    add_layer(view, 101, MARK_COLOUR, fill=True)
    add_layer(view, 102, OUTLINE_COLOUR, fill=False)
    view.max_hier()
    frame_box = db.DBox(die[0] - line, die[1] - 5 * line, die[2] + line, die[3] + line * (len(title) + 1.5))
    height = int(width * frame_box.height() / frame_box.width())
    view.resize(width, height)
    view.zoom_box(frame_box)
    view.save_image(path, width, height)


def add_layer(view, number, colour, fill):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0 if fill else 1
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
