#!/usr/bin/env python3
"""Assign the correlator lags to the covariance lanes and write the schedule package and its lag table."""

import argparse
import sys
from pathlib import Path

ROWS = 4
COLUMNS = 8
ELEMENTS = ROWS * COLUMNS
LANES = 4
SLOTS = 64
QUEUE_DEPTH = 4
LANE_PRODUCTS = 388
INSTANT_CYCLES = 768
INTER = 0
SAME = 1
KIND_NAMES = {INTER: "inter", SAME: "same"}

# Cycles from a lag's last operand at the lane pins to its push into the
# lag-sum queue: pin register, partial products, product, accumulator.
PUSH_DELAY = 4


class ScheduleError(Exception):
    pass


def lag_pairs(kind, dx, dy):
    """Element pairs (i, j) of one lag, in the order the operand network walks them."""
    pairs = []
    for x in range(max(0, dx), ROWS + min(0, dx)):
        for y in range(max(0, dy), COLUMNS + min(0, dy)):
            i = COLUMNS * x + y
            j = COLUMNS * (x - dx) + (y - dy)
            pairs.append((i, j))
    return pairs


def all_lags():
    lags = []
    for dx in range(-(ROWS - 1), ROWS):
        for dy in range(-(COLUMNS - 1), COLUMNS):
            lags.append((INTER, dx, dy))
    for dx in range(-(ROWS - 1), 1):
        for dy in range(-(COLUMNS - 1), COLUMNS):
            if dx < 0 or dy <= 0:
                lags.append((SAME, dx, dy))
    return lags


def assign_lanes(lags):
    """Largest lag first, into the lane with the most room left."""
    total = sum(len(lag_pairs(*lag)) for lag in lags)
    target = total // LANES
    lanes = [[] for _ in range(LANES)]
    room = [target] * LANES
    ordered = sorted(lags, key=lambda lag: (-len(lag_pairs(*lag)), lag))
    for lag in ordered:
        count = len(lag_pairs(*lag))
        candidates = [lane for lane in range(LANES) if room[lane] >= count]
        if not candidates:
            raise ScheduleError(f"no lane has room for lag {lag} of {count} pairs")
        lane = max(candidates, key=lambda n: (room[n], -n))
        lanes[lane].append(lag)
        room[lane] -= count
    return lanes


def order_lane(lane_lags):
    """Alternate long and short lags so that short lags never end back to back."""
    by_length = sorted(lane_lags, key=lambda lag: (-len(lag_pairs(*lag)), lag))
    order = []
    front = 0
    back = len(by_length) - 1
    while front <= back:
        order.append(by_length[front])
        front += 1
        if front <= back:
            order.append(by_length[back])
            back -= 1
    return order


def queue_trace(order, phase, instants, spacing, depth):
    """Cycle-by-cycle lag-sum queue of one lane; returns (max entries, overflow cycle, last pop)."""
    pushes = {}
    for instant in range(instants):
        cycle = instant * spacing
        for lag in order:
            cycle += len(lag_pairs(*lag))
            pushes[cycle - 1 + PUSH_DELAY] = pushes.get(cycle - 1 + PUSH_DELAY, 0) + 1
    entries = 0
    peak = 0
    overflow = None
    last_pop = 0
    end = max(pushes) + 2 * depth * len(order) + 4
    for cycle in range(end):
        if entries > 0 and cycle % 2 == phase:
            entries -= 1
            last_pop = cycle
        entries += pushes.get(cycle, 0)
        if entries > depth and overflow is None:
            overflow = cycle
        peak = max(peak, entries)
    return peak, overflow, last_pop


def check(lanes, depth):
    """Prove the schedule; raise ScheduleError on the first fault."""
    seen = {}
    for lane, order in enumerate(lanes):
        products = sum(len(lag_pairs(*lag)) for lag in order)
        if products != LANE_PRODUCTS:
            raise ScheduleError(f"lane {lane} does {products} products, not {LANE_PRODUCTS}")
        if len(order) > SLOTS:
            raise ScheduleError(f"lane {lane} has {len(order)} lags, more than {SLOTS} slots")
        for slot, lag in enumerate(order):
            for pair in lag_pairs(*lag):
                key = (lag[0], pair)
                if key in seen:
                    raise ScheduleError(f"pair {key} scheduled twice")
                seen[key] = (lane, slot)

    inter = {(INTER, (i, j)) for i in range(ELEMENTS) for j in range(ELEMENTS)}
    same = {(SAME, (i, j)) for i in range(ELEMENTS) for j in range(i, ELEMENTS)}
    missing = (inter | same) - set(seen)
    extra = set(seen) - (inter | same)
    if missing or extra:
        raise ScheduleError(f"{len(missing)} pairs missing, {len(extra)} pairs not allowed")
    if len(inter) != 1024 or len(same) != 528 or len(seen) != LANES * LANE_PRODUCTS:
        raise ScheduleError("pair sets do not match 1,024 inter-ping and 528 same-ping products")

    for lane, order in enumerate(lanes):
        for phase in (0, 1):
            peak, overflow, _ = queue_trace(order, phase, 2, INSTANT_CYCLES, depth)
            if overflow is not None:
                raise ScheduleError(
                    f"lane {lane} queue overflows at cycle {overflow} (pop phase {phase}, depth {depth})")


def report(lanes, depth):
    lines = []
    lines.append("lane  lags  inter  same  products  op_b sources  queue peak  drain")
    for lane, order in enumerate(lanes):
        kinds = {lag[0] for lag in order}
        inter = sum(1 for lag in order if lag[0] == INTER)
        products = sum(len(lag_pairs(*lag)) for lag in order)
        sources = "X and Y" if kinds == {INTER, SAME} else ("Y only" if kinds == {INTER} else "X only")
        peak = 0
        drain = 0
        for phase in (0, 1):
            lane_peak, _, last_pop = queue_trace(order, phase, 1, INSTANT_CYCLES, depth)
            peak = max(peak, lane_peak)
            drain = max(drain, last_pop)
        lines.append(f"{lane:4d}  {len(order):4d}  {inter:5d}  {len(order) - inter:4d}  {products:8d}"
                     f"  {sources:12s}  {peak:10d}  {drain:5d}")
    back_to_back = max(queue_trace(order, phase, 2, LANE_PRODUCTS, depth)[0]
                       for order in lanes for phase in (0, 1))
    lines.append(f"queue peak with instants back to back (388 cycles apart): {back_to_back}")
    lines.append("op_a selects X in every lane; drain is the last queue pop after the first operand")
    for lane, order in enumerate(lanes):
        if (SAME, 0, 0) in order:
            lines.append(f"same-ping zero lag: lane {lane}, slot {order.index((SAME, 0, 0))}")
    return "\n".join(lines)


def build_schedule(unbalance=False):
    lanes = assign_lanes(all_lags())
    if unbalance:
        moved = min(lanes[0], key=lambda lag: len(lag_pairs(*lag)))
        lanes[0].remove(moved)
        lanes[1].append(moved)
    return [order_lane(lane) for lane in lanes]


def walk_fields(kind, dx, dy):
    return {
        "kind": kind,
        "ix0": max(0, dx),
        "iy0": max(0, dy),
        "jx0": max(0, -dx),
        "jy0": max(0, -dy),
        "rows": ROWS - abs(dx) - 1,
        "cols": COLUMNS - abs(dy) - 1,
    }


def emit_package(lanes):
    out = []
    out.append("// Generated by scripts/gen_schedule.py from the lag assignment; do not edit by hand.")
    out.append("package cvl_schedule_pkg;")
    out.append("")
    out.append(f"  localparam int LANE_PRODUCTS = {LANE_PRODUCTS};")
    out.append("")
    out.append("  typedef struct packed {")
    out.append("    logic       kind;   // 1 same-ping (op_b from X), 0 inter-ping (op_b from Y)")
    out.append("    logic [1:0] ix0;    // first row of element i")
    out.append("    logic [2:0] iy0;    // first column of element i")
    out.append("    logic [1:0] jx0;    // first row of element j")
    out.append("    logic [2:0] jy0;    // first column of element j")
    out.append("    logic [1:0] rows;   // rows walked, minus one")
    out.append("    logic [2:0] cols;   // columns walked, minus one")
    out.append("  } lag_walk_t;")
    out.append("")
    out.append("  typedef struct packed {")
    out.append("    logic [1:0] lane;")
    out.append("    logic [5:0] slot;")
    out.append("  } lane_slot_t;")
    out.append("")

    out.append("  // LAGS PER LANE")
    out.append("  function automatic int lane_lag_count(input int lane);")
    out.append("    case (lane)")
    for lane, order in enumerate(lanes):
        out.append(f"      {lane}: return {len(order)};")
    out.append("      default: return 0;")
    out.append("    endcase")
    out.append("  endfunction")
    out.append("")

    out.append("  // PAIR WALK OF EACH SLOT")
    out.append("  // Slot s of a lane is the s-th lag it processes. Its bins sit at s*8 + cell.")
    out.append("  function automatic lag_walk_t lane_walk(input int lane, input logic [5:0] slot);")
    out.append("    lag_walk_t walk;")
    out.append("    walk = '0;")
    out.append("    case (lane)")
    for lane, order in enumerate(lanes):
        out.append(f"      {lane}: begin")
        out.append("        case (slot)")
        for slot, lag in enumerate(order):
            f = walk_fields(*lag)
            out.append(f"          6'd{slot}: walk = '{{1'b{f['kind']}, 2'd{f['ix0']}, 3'd{f['iy0']}, "
                       f"2'd{f['jx0']}, 3'd{f['jy0']}, 2'd{f['rows']}, 3'd{f['cols']}}};"
                       f"  // {KIND_NAMES[lag[0]]} ({lag[1]}, {lag[2]})")
        out.append("          default: walk = '0;")
        out.append("        endcase")
        out.append("      end")
    out.append("      default: walk = '0;")
    out.append("    endcase")
    out.append("    return walk;")
    out.append("  endfunction")
    out.append("")

    out.append("  // LANE AND SLOT OF A LAG")
    out.append("  // The kind bit is 0 for inter-ping and 1 for same-ping lags.")
    out.append("  function automatic lane_slot_t lag_lane_slot(input logic kind,")
    out.append("                                               input logic signed [2:0] dx,")
    out.append("                                               input logic signed [3:0] dy);")
    out.append("    lane_slot_t place;")
    out.append("    place = '0;")
    out.append("    case ({kind, dx, dy})")
    placed = []
    for lane, order in enumerate(lanes):
        for slot, lag in enumerate(order):
            placed.append((lag, lane, slot))
    for (kind, dx, dy), lane, slot in sorted(placed):
        dx_field = f"-3'sd{-dx}" if dx < 0 else f"3'sd{dx}"
        dy_field = f"-4'sd{-dy}" if dy < 0 else f"4'sd{dy}"
        out.append(f"      {{1'b{kind}, {dx_field}, {dy_field}}}: place = '{{2'd{lane}, 6'd{slot}}};")
    out.append("      default: place = '0;")
    out.append("    endcase")
    out.append("    return place;")
    out.append("  endfunction")
    out.append("")
    out.append("endpackage")
    return "\n".join(out) + "\n"


def emit_lag_table(lanes):
    slots = max(len(order) for order in lanes)
    out = []
    out.append(".. Generated by scripts/gen_schedule.py from the lag assignment; do not edit by hand.")
    out.append("")
    out.append(".. csv-table:: Lags of each lane in slot order, as (kind, dx, dy)")
    header = ", ".join(['"Slot"'] + [f'"Lane {lane}"' for lane in range(len(lanes))])
    out.append(f"   :header: {header}")
    out.append("")
    for slot in range(slots):
        cells = [str(slot)]
        for order in lanes:
            if slot < len(order):
                kind, dx, dy = order[slot]
                cells.append(f'"({KIND_NAMES[kind]}, {dx}, {dy})"')
            else:
                cells.append("")
        out.append("   " + ", ".join(cells))
    return "\n".join(out) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=Path, default=Path(__file__).resolve().parent.parent
                        / "rtl" / "cvl_schedule_pkg.sv")
    parser.add_argument("--table", type=Path, default=Path(__file__).resolve().parent.parent
                        / "doc" / "interface_lags.rst")
    parser.add_argument("--check-only", action="store_true", help="prove the schedule, write nothing")
    parser.add_argument("--queue-depth", type=int, default=QUEUE_DEPTH)
    parser.add_argument("--unbalance", action="store_true",
                        help="move one lag from lane 0 to lane 1 to exercise the balance check")
    args = parser.parse_args()

    try:
        lanes = build_schedule(args.unbalance)
        check(lanes, args.queue_depth)
    except ScheduleError as error:
        print(f"schedule FAILED: {error}", file=sys.stderr)
        return 1

    print(report(lanes, args.queue_depth))
    if not args.check_only:
        args.out.write_text(emit_package(lanes))
        print(f"wrote {args.out}")
        args.table.write_text(emit_lag_table(lanes))
        print(f"wrote {args.table}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
