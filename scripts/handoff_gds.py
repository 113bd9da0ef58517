import pya

try:
    layout = pya.Layout()
    layout.read(gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError(f"{len(tops)} top cells")
    box = tops[0].dbbox()
    print(f"read gds {gds} top {tops[0].name} {box.width():.3f} x {box.height():.3f} um, {layout.cells()} cells")
except Exception as error:
    print(f"FAIL gds {gds}: {error}")
