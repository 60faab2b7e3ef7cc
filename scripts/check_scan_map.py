#!/usr/bin/env python3
import argparse
import re
import sys

CHAIN = re.compile(r"chain scan_in\[(\d+)\] -> (\S+) clock (\S+) flops (\d+) inverted ([01])( after \S+)?$")


def read_map(path):
    chains = {}
    with open(path) as handle:
        for line in handle:
            if not line.startswith("chain"):
                continue
            match = CHAIN.match(line.strip())
            if not match:
                raise ValueError(f"{path}: chain line not understood: {line.strip()}")
            index, _, clock, flops, inverted, _ = match.groups()
            chains[int(index)] = (clock, int(flops), int(inverted))
    return chains


# Each top chain runs through tile chains and then through its share of the
# top's flip-flops: core chain j through tile j's chain 0, and the ring chain
# through every tile's chain 1.
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-map", required=True)
    parser.add_argument("--tile-map", required=True)
    parser.add_argument("--tiles", type=int, default=8)
    parser.add_argument("--ring-chain", type=int, default=8)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        top = read_map(args.top_map)
        tile = read_map(args.tile_map)
        lines = []
        for index in range(args.ring_chain + 1):
            clock, flops, inverted = top[index]
            tile_clock, tile_flops, tile_inverted = tile[1 if index == args.ring_chain else 0]
            copies = args.tiles if index == args.ring_chain else 1
            if clock != tile_clock:
                raise ValueError(f"chain {index} runs on {clock} at the top and on {tile_clock} in the tile")
            lines.append(f"chain scan_in[{index}] -> scan_out[{index}] clock {clock} "
                         f"flops {flops + copies * tile_flops} inverted {(inverted + copies * tile_inverted) % 2}")
    except (OSError, ValueError, KeyError) as error:
        print(f"scan map: FAIL: {type(error).__name__}: {error}")
        return 1
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
