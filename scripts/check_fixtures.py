#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_lefdef import read_lef  # noqa: E402

TILE_CELL = os.environ.get("CHECK_TILE_CELL", "sdfec_tile")
TOP_CELL = os.environ.get("CHECK_TOP_CELL", "sdfec")
SCALE = 1000
TILE_WIDTH = 89316
TILE_HEIGHT = 144180
CHANNEL = 6000
SPINE = 20000
MARGIN = 1000
WEST_STRIP = 8000
SITE = 54
ROW = 270
M7_START = 16
M7_PITCH = 64


def m7_track(index):
    return M7_START + index * M7_PITCH


def tile_lef():
    width = TILE_WIDTH / SCALE
    height = TILE_HEIGHT / SCALE
    return f"""VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO {TILE_CELL}
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE {width:.3f} BY {height:.3f} ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT 2.000 {height - 0.024:.3f} 2.100 {height:.3f} ;
    END
  END clk
END {TILE_CELL}
END LIBRARY
"""


class Top:
    def __init__(self, lef, fault):
        self.lef = lef
        self.fault = fault
        self.components = []
        self.nets = []
        self.width = MARGIN + WEST_STRIP + 4 * TILE_WIDTH + 3 * CHANNEL + MARGIN
        self.height = 2 * MARGIN + 2 * TILE_HEIGHT + SPINE
        if fault == "channel":
            self.width += 8000
        if fault == "aspect":
            self.height += 60000
        self.spine_y = MARGIN + TILE_HEIGHT
        self.north_y = self.spine_y + SPINE

    def place(self, name, master, x, y, orient="N"):
        self.components.append(f"- {name} {master} + PLACED ( {x} {y} ) {orient} ;")

    def size(self, master):
        width, _ = self.lef["macros"][master]["size"]
        return round(width * SCALE)

    def build(self):
        for index in range(4):
            x = MARGIN + WEST_STRIP + index * (TILE_WIDTH + CHANNEL)
            if self.fault == "channel" and index == 3:
                x += 8000
            self.place(f"u_tile{index}", TILE_CELL, x, MARGIN, "N")
            orient = "N" if self.fault == "orient" and index == 1 else "FS"
            self.place(f"u_tile{index + 4}", TILE_CELL, x, self.north_y, orient)

        # spine cells, all in the tenth row of the spine
        row_y = self.spine_y + 10 * ROW
        x = MARGIN + WEST_STRIP + 100 * SITE
        cells = {}
        for name, master in [("clkroot", "BUFx4_ASAP7_75t_R"), ("clkbuf_w", "BUFx4_ASAP7_75t_R"),
                             ("clkbuf_e", "BUFx4_ASAP7_75t_R"), ("clkleaf", "BUFx4_ASAP7_75t_R"),
                             ("reg0", "DFFHQNx1_ASAP7_75t_R"), ("reg1", "DFFHQNx1_ASAP7_75t_R")]:
            self.place(name, master, x, row_y)
            cells[name] = x
            x += self.size(master) + 4 * SITE

        # a padded scan flop: fill may abut it, another cell may not
        if self.fault == "padding":
            self.place("abutting", "INVx1_ASAP7_75t_R", x, row_y)
        else:
            self.place("spare", "INVx1_ASAP7_75t_R", x, row_y)
            x += SITE
        x += self.size("INVx1_ASAP7_75t_R")
        self.place("sreg0", "SDFHx1_ASAP7_75t_R", x, row_y)
        x += self.size("SDFHx1_ASAP7_75t_R")
        self.place("fill0", "FILLERxp5_ASAP7_75t_R", x, row_y)

        pin_y = row_y + 100
        tiles_y = self.spine_y
        routed = self.fault != "unrouted"
        stack = "( {x} {y} ) VIA12 NEW M2 ( {x} {y} ) VIA23 NEW M3 ( {x} {y} ) VIA34 " \
                "NEW M4 ( {x} {y} ) VIA45 NEW M5 ( {x} {y} ) VIA56"

        def up(x, y):
            return f"NEW M1 ( {x} {y - 100} ) ( {x} {y} ) NEW M1 " + stack.format(x=x, y=y)

        def net(name, pins, route):
            text = f"- {name} " + " ".join(f"( {instance} {pin} )" for instance, pin in pins)
            text += " + USE CLOCK"
            if routed and route:
                text += " + ROUTED " + route.removeprefix("NEW ")
            self.nets.append(text + " ;")

        root = cells["clkroot"] + 50
        west = cells["clkbuf_w"] + 50
        east = cells["clkbuf_e"] + 50
        leaf = cells["clkleaf"] + 50
        net("clk", [("PIN", "clk"), ("clkroot", "A")],
            f"M6 ( 0 {pin_y} ) ( {root} {pin_y} ) " + up(root, pin_y))

        # the root net climbs to M7 on an ordinary track, or on a reserved one
        m7_x = m7_track(4 * 200 + (0 if self.fault == "m7" else 1))
        net("clk_root", [("clkroot", "Y"), ("clkbuf_w", "A"), ("clkbuf_e", "A")],
            f"M6 ( {root} {pin_y} ) ( {m7_x} {pin_y} ) VIA67 NEW M7 ( {m7_x} {pin_y} ) "
            f"( {m7_x} {pin_y + 3000} ) VIA67 NEW M6 ( {m7_x} {pin_y + 3000} ) ( {east} {pin_y + 3000} ) "
            f"NEW M6 ( {west} {pin_y} ) ( {m7_x} {pin_y} ) " + up(west, pin_y) + " " + up(east, pin_y + 3000))

        west_pins = [("clkbuf_w", "Y"), ("u_tile0", "clk"), ("u_tile4", "clk"), ("clkleaf", "A")]
        net("clk_w", west_pins, f"M6 ( {MARGIN + WEST_STRIP + 2000} {tiles_y} ) ( {leaf} {tiles_y} ) "
            + up(leaf, tiles_y) + " " + up(west, tiles_y))

        east_route = f"M6 ( {east} {tiles_y + 1000} ) ( {self.width - 40000} {tiles_y + 1000} ) " \
            + up(east, tiles_y + 1000)
        if self.fault == "trunk":
            east_route += f" NEW M3 ( {east} {tiles_y + 2000} ) ( {east} {tiles_y + 22000} )"
        net("clk_e", [("clkbuf_e", "Y")] + [(f"u_tile{index}", "clk") for index in (1, 2, 3, 5, 6, 7)],
            east_route)

        net("clk_leaf", [("clkleaf", "Y"), ("reg0", "CLK"), ("reg1", "CLK"), ("sreg0", "CLK")],
            f"M2 ( {leaf} {row_y + 135} ) ( {x} {row_y + 135} )")

    def text(self):
        rows = []
        columns = (self.width - 2 * MARGIN - WEST_STRIP) // SITE
        for index in range(SPINE // ROW):
            orient = "N" if index % 2 == 0 else "FS"
            rows.append(f"ROW spine_{index} asap7sc7p5t {MARGIN + WEST_STRIP} {self.spine_y + index * ROW} "
                        f"{orient} DO {columns} BY 1 STEP {SITE} 0 ;")
        tracks = (self.width - M7_START) // M7_PITCH + 1
        strap = m7_track(4 * 62 + 2)
        return "\n".join([
            "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', f"DESIGN {TOP_CELL} ;",
            f"UNITS DISTANCE MICRONS {SCALE} ;",
            f"DIEAREA ( 0 0 ) ( {self.width} {self.height} ) ;",
            *rows,
            f"TRACKS X {M7_START} DO {tracks} STEP {M7_PITCH} LAYER M7 ;",
            f"TRACKS Y {M7_START} DO {(self.height - M7_START) // M7_PITCH + 1} STEP {M7_PITCH} LAYER M7 ;",
            f"COMPONENTS {len(self.components)} ;", *self.components, "END COMPONENTS",
            "PINS 1 ;",
            "- clk + NET clk + DIRECTION INPUT + USE CLOCK + PORT + LAYER M6 ( 0 -48 ) ( 400 48 ) "
            f"+ FIXED ( 0 {self.spine_y + 10 * ROW + 100} ) N ;",
            "END PINS",
            "SPECIALNETS 1 ;",
            f"- VDD + USE POWER + ROUTED M7 96 + SHAPE STRIPE ( {strap} {MARGIN} ) ( {strap} {self.height - MARGIN} ) ;",
            "END SPECIALNETS",
            f"NETS {len(self.nets)} ;", *self.nets, "END NETS",
            "END DESIGN", ""])


# a core of 140 rows with one memory at its east edge, whose column the
# streets and band of the density report are found by
def tile_def(lef, utilization):
    nx = 700
    ny = 140
    x0 = 1000
    y0 = 1080
    memory_width, memory_height = (round(value * SCALE) for value in lef["macros"]["fakeregfile_128x64"]["size"])
    memory_x = x0 + nx * SITE - memory_width
    free = nx * SITE * ny * ROW - memory_width * memory_height
    rows = [f"ROW core_{index} asap7sc7p5t {x0} {y0 + index * ROW} {'N' if index % 2 == 0 else 'FS'} "
            f"DO {nx} BY 1 STEP {SITE} 0 ;" for index in range(ny)]
    buffer_width = round(lef["macros"]["BUFx2_ASAP7_75t_R"]["size"][0] * SCALE)
    decap_width = round(lef["macros"]["DECAPx10_ASAP7_75t_R"]["size"][0] * SCALE)
    components = []
    area = 0
    for index in range(ny):
        y = y0 + index * ROW
        x = x0
        components.append(f"- decap_{index} DECAPx10_ASAP7_75t_R + PLACED ( {x} {y} ) N ;")
        x += decap_width
        while area + buffer_width * ROW <= utilization * free and x + buffer_width <= memory_x:
            components.append(f"- buffer_{len(components)} BUFx2_ASAP7_75t_R + PLACED ( {x} {y} ) N ;")
            area += buffer_width * ROW
            x += buffer_width
    components.append(f"- u_ext0 fakeregfile_128x64 + FIXED ( {memory_x} {y0} ) N ;")
    return "\n".join([
        "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', f"DESIGN {TILE_CELL} ;",
        f"UNITS DISTANCE MICRONS {SCALE} ;",
        f"DIEAREA ( 0 0 ) ( {2 * x0 + nx * SITE} {2 * y0 + ny * ROW} ) ;",
        *rows,
        f"COMPONENTS {len(components)} ;", *components, "END COMPONENTS",
        "NETS 1 ;",
        f"- net0 ( buffer_1 Y ) ( buffer_2 A ) + ROUTED M2 ( {x0 + 100} {y0 + 135} ) ( {x0 + 900} {y0 + 135} ) ;",
        "END NETS", "END DESIGN", ""])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()
    lef = read_lef(args.lef)
    os.makedirs(args.out, exist_ok=True)

    def write(name, text):
        with open(os.path.join(args.out, name), "w") as handle:
            handle.write(text)

    write(f"{TILE_CELL}.lef", tile_lef())
    lef = read_lef(args.lef + [os.path.join(args.out, f"{TILE_CELL}.lef")])
    for fault in ("good", "channel", "orient", "aspect", "m7", "trunk", "unrouted", "padding"):
        top = Top(lef, fault)
        top.build()
        write(f"top_{fault}.def", top.text())
    write("tile_good.def", tile_def(lef, 0.53))
    write("tile_dense.def", tile_def(lef, 0.62))
    print(f"fixtures written to {args.out}")


if __name__ == "__main__":
    sys.exit(main())
