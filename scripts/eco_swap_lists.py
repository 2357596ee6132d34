#!/usr/bin/env python3
"""Swap lists for the bad cases of flow/eco_swap_apply.tcl.

Reads a list of every cell with its master (scripts/write_cell_list.tcl)
and writes, into the output folder:
  good.txt          one standard cell in regular Vt moved to LVT, the same layout
  extra_cell.txt    good.txt and a cell that the database does not hold
  other_layout.txt  one cell given the master of another cell
  short.txt         good.txt without its last cell
and chosen.txt, the cell of good.txt with its old and new master.
"""
import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: eco_swap_lists.py CELL_LIST OUT_FOLDER")
    with open(sys.argv[1]) as handle:
        lines = [line.rstrip("\n") for line in handle if line.strip()]
    if len(lines) < 2:
        sys.exit(f"FAIL eco swap lists: {sys.argv[1]} holds {len(lines)} cells")
    cells = []
    for line in lines:
        name, master = line.rsplit(" ", 1)
        cells.append((name, master))
    flavour = re.compile(r"^(?!TAPCELL|FILLER|DECAP)(\w+)_ASAP7_75t_R$")
    chosen = next((i for i, (_, master) in enumerate(cells) if flavour.match(master)), None)
    if chosen is None:
        sys.exit("FAIL eco swap lists: no regular Vt standard cell in the list")
    name, master = cells[chosen]
    stem = flavour.match(master).group(1)
    good = list(cells)
    good[chosen] = (name, f"{stem}_ASAP7_75t_L")
    other = "BUFx2_ASAP7_75t_R" if not stem.startswith("BUFx2") else "INVx2_ASAP7_75t_R"
    other_layout = list(cells)
    other_layout[chosen] = (name, other)
    folder = sys.argv[2]

    def write(file_name, rows):
        with open(f"{folder}/{file_name}", "w") as handle:
            for cell, cell_master in rows:
                handle.write(f"{cell} {cell_master}\n")

    write("good.txt", good)
    write("extra_cell.txt", good + [("eco_no_such_cell", "BUFx2_ASAP7_75t_R")])
    write("other_layout.txt", other_layout)
    write("short.txt", good[:-1])
    with open(f"{folder}/chosen.txt", "w") as handle:
        handle.write(f"{name} {master} {stem}_ASAP7_75t_L {other} {len(cells)}\n")


if __name__ == "__main__":
    main()
