#!/usr/bin/env python3
# ==============================================================================
# klayout_picture.py : labels and PNG output of the layout pictures
# ==============================================================================

import os
import tempfile

import klayout.db as db
import klayout.lay as lay


def text(string, x, y, halign=db.HAlign.HAlignLeft):
    label = db.DText(string, db.DTrans(db.DVector(x, y)))
    label.halign = halign
    return label


def add_layer(view, source, colour, pattern, width):
    properties = lay.LayerPropertiesNode()
    properties.source = "%d/0" % source
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = pattern
    properties.width = width
    view.insert_layer(view.end_layers(), properties)


# Each entry of layers is (source layer, colour, dither pattern, frame
# width), drawn in that order. GDS keeps the alignment of the texts, which
# OASIS drops.
def save_picture(layout, extent, path, width, layers):
    height = int(width * extent.height() / extent.width())
    with tempfile.TemporaryDirectory() as folder:
        copy = os.path.join(folder, "picture.gds")
        layout.write(copy)
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "true")
        view.set_config("text-color", "#000000")
        view.load_layout(copy, True)
        view.clear_layers()
        for source, colour, pattern, frame in layers:
            add_layer(view, source, colour, pattern, frame)
        view.max_hier()
        view.zoom_box(extent)
        view.save_image_with_options(path, width, height, 0, 1, 0, extent, False)
    return height
