# Layout picture from GDS

import sys

import klayout.db as db
import klayout.lay as lay

# Metal layers by GDS number, lower layers faint
METALS = [
    ("M2", 20, 0xb0c4de), ("M3", 30, 0x9fd3a8), ("M4", 40, 0xe8c07a), ("M5", 50, 0xd58ac9),
    ("M6", 60, 0x7fb3e0), ("M7", 70, 0xe07a5f), ("M8", 80, 0x8d6e63), ("M9", 90, 0x546e7a),
]


def main():
    gds, image, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
    shown = sys.argv[4].split(",") if len(sys.argv) > 4 else [name for name, _, _ in METALS]

    # Read the layout and show the metal layers alone
    view = lay.LayoutView()
    view.load_layout(gds, True)
    view.clear_layers()
    for name, number, colour in METALS:
        if name not in shown:
            continue
        props = lay.LayerPropertiesNode()
        props.source = f"{number}/0@1"
        props.name = name
        props.fill_color = colour
        props.frame_color = colour
        props.dither_pattern = 0 if number >= 80 else 1
        props.transparent = number < 80
        view.insert_layer(view.end_layers(), props)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.max_hier()

    # Render the whole die
    layout = view.cellview(0).layout()
    box = layout.top_cell().dbbox()
    height = max(100, int(width * box.height() / box.width()))
    view.zoom_box(box.enlarged(box.width() * 0.005, box.width() * 0.005))
    view.save_image(image, width, height)
    print(f"picture: {image} ({width} x {height})")


if __name__ == "__main__":
    main()
