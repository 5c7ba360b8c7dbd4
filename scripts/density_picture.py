#!/usr/bin/env python3
"""Placement density heat map of an ifu database, with the macros outlined."""
import argparse

from layout_picture import Picture, draw_macros, read_database

# ColorBrewer YlOrRd, one colour for each tenth of the free bin area
LEVELS = [0xFFFFCC, 0xFFEDA0, 0xFED976, 0xFEB24C, 0xFD8D3C,
          0xFC4E2A, 0xE31A1C, 0xBD0026, 0x800026, 0x4D0019]
# a bin with less free area than this is drawn as part of its macro
LEAST_FREE = 0.2


def overlap(a0, a1, b0, b1):
    return max(0, min(a1, b1) - max(a0, b0))


def spread(grid, box, origin, step, columns, rows):
    """Add the area of a box to every bin it covers."""
    x0, y0, x1, y1 = box
    first_column = max(0, (x0 - origin[0]) // step)
    last_column = min(columns - 1, (x1 - origin[0]) // step)
    first_row = max(0, (y0 - origin[1]) // step)
    last_row = min(rows - 1, (y1 - origin[1]) // step)
    for row in range(first_row, last_row + 1):
        bottom = origin[1] + row * step
        height = overlap(y0, y1, bottom, bottom + step)
        for column in range(first_column, last_column + 1):
            left = origin[0] + column * step
            grid[row][column] += overlap(x0, x1, left, left + step) * height


def bin_density(data, bin_um):
    dbu = data["dbu"]
    step = int(round(bin_um * dbu))
    core = data["core"]
    columns = -(-(core[2] - core[0]) // step)
    rows = -(-(core[3] - core[1]) // step)
    cells = [[0] * columns for _ in range(rows)]
    blocked = [[0] * columns for _ in range(rows)]
    for x0, y0, x1, y1, _ in data["cells"]:
        spread(cells, (x0, y0, x1, y1), core, step, columns, rows)
    for macro in data["macros"]:
        spread(blocked, macro["box"], core, step, columns, rows)

    bins = []
    for row in range(rows):
        for column in range(columns):
            x0 = core[0] + column * step
            y0 = core[1] + row * step
            x1 = min(x0 + step, core[2])
            y1 = min(y0 + step, core[3])
            free = (x1 - x0) * (y1 - y0) - blocked[row][column]
            if free < LEAST_FREE * step * step:
                continue
            bins.append((x0, y0, x1, y1, min(1.0, cells[row][column] / free)))
    return bins


def density_picture(data, png_path, width_px, bin_um, generator):
    dbu = data["dbu"]
    picture = Picture(dbu)
    picture.layer("core", fill=0xFFFFFF)
    for level, color in enumerate(LEVELS):
        picture.layer(level, fill=color)
    picture.layer("macro", fill=0x000000)
    picture.layer("die", fill=0x000000)
    picture.layer("labels", fill=0x202020)
    picture.layer("text", fill=0x000000)

    bins = bin_density(data, bin_um)
    db = picture.db
    macros = db.Region()
    for macro in data["macros"]:
        macros.insert(db.Box(*macro["box"]))
    for x0, y0, x1, y1, density in bins:
        level = min(len(LEVELS) - 1, int(density * len(LEVELS)))
        picture.shapes(level).insert(db.Region(db.Box(x0, y0, x1, y1)) - macros)
    for macro in data["macros"]:
        picture.outline("macro", *macro["box"], 0.25 * dbu)
    draw_macros(picture, data, "labels", None)
    picture.outline("die", *data["die"], 0.6 * dbu)
    picture.outline("die", *data["core"], 0.15 * dbu)

    # colour scale
    left = data["die"][0]
    top = data["die"][1] - 4 * dbu
    swatch = 14 * dbu
    for level in range(len(LEVELS)):
        picture.box(level, left + level * swatch, top - 4 * dbu, left + (level + 1) * swatch, top)
        picture.text("text", f"{10 * level}", left + level * swatch, top - 6.5 * dbu, 2.6)
    picture.text("text", "100 %", left + len(LEVELS) * swatch, top - 6.5 * dbu, 2.6)

    cell_area = sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1, _ in data["cells"]) / dbu ** 2
    densities = [density for *_, density in bins]
    mean = sum(densities) / len(densities)
    peak = max(densities)
    crowded = sum(1 for density in densities if density >= 0.8)
    notes = [
        f"Standard cell area ({cell_area:,.0f} um2 with taps, without fill) over the free area of each "
        f"{bin_um:g} um bin.",
        f"Macro area is left white. Mean {100 * mean:.0f}%, peak {100 * peak:.0f}%, "
        f"{crowded} of {len(bins)} bins at 80% or more.",
        f"{data['database']}, drawn by {generator}",
    ]
    line = 4.5 * dbu
    bottom = top - 10 * dbu
    for number, note in enumerate(notes):
        picture.text("text", note, left, bottom - (number + 0.6) * line, 2.4, align="left")
    bottom -= (len(notes) + 0.4) * line

    margin = 3 * dbu
    frame = (data["die"][0] - margin, bottom - margin, data["die"][2] + margin, data["die"][3] + margin)
    height = picture.save(png_path, frame, width_px)
    return height, mean, peak, len(bins)


def main():
    parser = argparse.ArgumentParser(description="Placement density picture of an ifu database")
    parser.add_argument("--odb", required=True, help="placed or routed database")
    parser.add_argument("--out", required=True, help="PNG to write")
    parser.add_argument("--width", type=int, default=1400, help="image width in pixels")
    parser.add_argument("--bin", type=float, default=5.0, help="bin edge in um")
    arguments = parser.parse_args()
    data = read_database(arguments.odb, "density_picture")
    height, mean, peak, count = density_picture(data, arguments.out, arguments.width, arguments.bin,
                                                "scripts/density_picture.py")
    print(f"density_picture: {arguments.out} ({arguments.width} x {height} px) from {arguments.odb}: "
          f"{count} bins of {arguments.bin:g} um, mean {100 * mean:.1f}%, peak {100 * peak:.1f}%")


if __name__ == "__main__":
    main()
