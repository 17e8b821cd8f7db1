#!/usr/bin/env python3
# ============================================================================
# layout_picture.py : PNG picture of a GDS layout
# ============================================================================

import argparse
import sys

import klayout.db as db
import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--layers", default="",
                        help="GDS layer numbers to show, comma separated; all when empty")
    args = parser.parse_args()

    view = lay.LayoutView()
    view.load_layout(args.gds, True)
    layout = view.cellview(0).layout()
    if layout.top_cell() is None:
        print(f"layout_picture: FAIL, {args.gds} has no top cell")
        return 1

    view.add_missing_layers()
    if args.layers:
        shown = {int(number) for number in args.layers.split(",")}
        node = view.begin_layers()
        while not node.at_end():
            props = node.current()
            info = layout.get_info(props.layer_index())
            props.visible = info.layer in shown
            view.set_layer_properties(node, props)
            node.next()

    view.set_config("background-color", "#ffffff")
    view.max_hier()
    view.zoom_fit()
    box = layout.top_cell().dbbox()
    height = max(1, int(args.width * box.height() / box.width()))
    view.save_image(args.png, args.width, height)
    print(f"layout_picture: {args.png} from {args.gds}, {args.width} x {height}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
