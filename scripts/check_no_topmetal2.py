# ==============================================================================
# check_no_topmetal2.py : no shape on TopMetal2 in a GDS
# ==============================================================================
import argparse
import os
import sys

import klayout.db as db

# TopMetal2 belongs to the chip, every datatype of it
TOPMETAL2 = 134


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    arguments = parser.parse_args()

    if not os.path.isfile(arguments.gds):
        print(f"check_no_topmetal2: FAIL missing {arguments.gds}")
        return 1
    layout = db.Layout()
    layout.read(arguments.gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        print(f"check_no_topmetal2: FAIL {len(tops)} top cells in {arguments.gds}")
        return 1
    top = tops[0]

    found = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer != TOPMETAL2:
            continue
        shapes = 0
        iterator = top.begin_shapes_rec(index)
        while not iterator.at_end():
            if shapes < 5:
                box = iterator.shape().bbox().transformed(iterator.trans())
                print(f"  {info.layer}/{info.datatype} in {iterator.cell().name} at "
                      f"({box.left * layout.dbu:.3f}, {box.bottom * layout.dbu:.3f})")
            shapes += 1
            iterator.next()
        if shapes:
            print(f"{info.layer}/{info.datatype}: {shapes} shapes")
        found += shapes

    if found:
        print(f"check_no_topmetal2: FAIL {found} shapes on TopMetal2 ({TOPMETAL2}) under {top.name}")
        return 1
    print(f"check_no_topmetal2: PASS no shape on TopMetal2 under {top.name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
