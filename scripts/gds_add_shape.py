#!/usr/bin/env python3
import argparse

import klayout.db as db

parser = argparse.ArgumentParser(description="Copy a GDS with one rectangle added to its top cell on each layer given.")
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--layer", action="append", required=True, help="layer/datatype, as 2/0")
parser.add_argument("--box", default="1,1,2,2", help="x0,y0,x1,y1 in um")
args = parser.parse_args()

layout = db.Layout()
layout.read(args.source)
top = layout.top_cell()
box = db.DBox(*(float(value) for value in args.box.split(",")))
for layer in args.layer:
    number, datatype = (int(value) for value in layer.split("/"))
    top.shapes(layout.layer(number, datatype)).insert(box)
layout.write(args.target)
