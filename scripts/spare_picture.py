import argparse
import csv
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("image", help="picture of the whole die at --resolution um a pixel")
    parser.add_argument("table", help="spare group table of scripts/check_spares.py")
    parser.add_argument("out")
    parser.add_argument("--resolution", type=float, default=0.08)
    parser.add_argument("--margin", type=float, default=1.5, help="um drawn around each group")
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()

    with open(args.table) as table:
        rows = [row for row in csv.DictReader(line for line in table if not line.startswith("#"))]
    if not rows:
        sys.exit(f"no spare groups in {args.table}")

    # um to pixels, y from the top of a picture that spans the die
    height = int(subprocess.run(["identify", "-format", "%h", args.image], check=True, capture_output=True,
                                text=True).stdout)

    def pixel(x, y):
        return round(x / args.resolution), round(height - y / args.resolution)

    draw = []
    for row in rows:
        left, top = pixel(float(row["xmin_um"]) - args.margin, float(row["ymax_um"]) + args.margin)
        right, bottom = pixel(float(row["xmax_um"]) + args.margin, float(row["ymin_um"]) - args.margin)
        draw.append(f"rectangle {left},{top} {right},{bottom}")
    command = ["convert", args.image, "-fill", "none", "-stroke", "#ff2020", "-strokewidth", "6",
               "-draw", " ".join(draw), "-resize", f"{args.width}x", f"PNG8:{args.out}"]
    subprocess.run(command, check=True)
    print(f"{len(rows)} spare groups marked in {args.out}")


if __name__ == "__main__":
    main()
