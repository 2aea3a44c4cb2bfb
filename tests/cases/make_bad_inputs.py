#!/usr/bin/env python3
"""Writes the faulty inputs on which the project's own checks must fail.

Most are derived from the current build (a netlist, a floorplan or an RTL file) and are
written to a build folder. slvt_heavy.v beside this script is written by it too."""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import cell_models
import netlist
import scan_shift


def chains_of(path, macros):
    top = netlist.top_module(netlist.read(path), "vaf")
    directions = {name: dict(ports) for name, ports in netlist.cell_ports(cell_models.kit_models() + macros).items()}
    used = sorted({master for master, _, _ in top.instances})
    directions.update(cell_models.write_wrappers(os.devnull, used, directions))
    return scan_shift.trace_chains(top, directions)


def escaped(name):
    return "\\" + name + " " if re.search(r"[^A-Za-z0-9_]", name) else name + " "


def rewire(text, instance, pin, new_net):
    # the pin's connection inside one instance statement
    start = text.index(" " + escaped(instance))
    end = text.index(";", start)
    statement = text[start:end]
    changed, count = re.subn(r"\.%s\([^()]*\)" % pin, ".%s(%s)" % (pin, new_net), statement)
    if count != 1:
        raise SystemExit("pin %s of %s not found" % (pin, instance))
    return text[:start] + changed + text[end:]


def def_statements(path):
    # section and statement name of every line of a DEF
    section = None
    name = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if section is None and words and words[0] in ("COMPONENTS", "NETS"):
                section = words[0]
                name = None
            elif section and words[:2] == ["END", section]:
                section = None
            elif section and words[:1] == ["-"]:
                name = words[1]
            yield line, section, name if section else None


def remove_cluster(source, output, cluster):
    # the cluster's cells, its tie nets and its pins on other nets
    prefix = "spare_%s_" % cluster
    pin = re.compile(r" \( %s\S+ \S+ \)" % prefix)
    removed = {"COMPONENTS": set(), "NETS": set()}
    for _, section, name in def_statements(source):
        if name and name.startswith(prefix):
            removed[section].add(name)
    if len(removed["COMPONENTS"]) < 40 or not removed["NETS"]:
        raise SystemExit("cluster %s not found in %s" % (cluster, source))
    pins = 0
    with open(output, "w") as handle:
        for line, section, name in def_statements(source):
            words = line.split()
            if words and words[0] in removed and len(words) == 3:
                line = "%s %d ;\n" % (words[0], int(words[1]) - len(removed[words[0]]))
            elif name and name.startswith(prefix):
                continue
            elif section == "NETS":
                line, count = pin.subn("", line)
                pins += count
            handle.write(line)
    print("spares_cluster: %d cells, %d tie nets and %d pins on other nets of %s removed"
          % (len(removed["COMPONENTS"]), len(removed["NETS"]), pins, cluster))


def overload_tie(source, output, cluster):
    # one load of the second tie net moves to the first, which already drives the most
    full, donor = "spare_%s_tie_0_lo" % cluster, "spare_%s_tie_1_lo" % cluster
    head = []
    for line, _, name in def_statements(source):
        if name == donor:
            head.append(line.split(" + ")[0])
    loads = re.findall(r"\( (\S+) (\S+) \)", " ".join(head))
    moved = [load for load in loads if load != ("spare_%s_tie_1" % cluster, "L")][:1]
    if not moved:
        raise SystemExit("tie net %s not found in %s" % (donor, source))
    text = "( %s %s )" % moved[0]
    added = taken = 0
    with open(output, "w") as handle:
        for line, _, name in def_statements(source):
            if name == donor and not taken and " " + text in line:
                line = line.replace(" " + text, "", 1)
                taken += 1
            elif name == full and not added and line.lstrip().startswith("- " + full + " "):
                line = line.replace("( spare_%s_tie_0 L )" % cluster, "( spare_%s_tie_0 L ) %s" % (cluster, text), 1)
                added += 1
            handle.write(line)
    if added != 1 or taken != 1:
        raise SystemExit("could not move %s from %s to %s" % (text, donor, full))
    print("spares_tie_fanout: %s moved from %s to %s" % (text, donor, full))


def move_output_buffer(source, output, distance_um):
    # the buffer of the first output pin in the DEF moves the given distance east, as a repair's cell move did
    with open(source) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    pins = text[text.index("\nPINS "):text.index("\nEND PINS")]
    port = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)\s+\+\s+DIRECTION\s+OUTPUT", pins)
    if not port:
        raise SystemExit("output_buffer_moved: no output pin in %s" % source)
    nets = text[text.index("\nNETS "):text.index("\nEND NETS")]
    net = re.search(r"\n\s*-\s+%s\s+((?:\(\s*\S+\s+\S+\s*\)\s*)+)" % re.escape(port.group(2)), nets)
    cells = [cell for cell, _ in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", net.group(1)) if cell != "PIN"]
    if len(cells) != 1:
        raise SystemExit("output_buffer_moved: %s has %d cells on its net" % (port.group(1), len(cells)))
    place = re.compile(r"(\n\s*-\s+%s\s+\S+[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*)(-?\d+)(\s+-?\d+\s*\))" % re.escape(cells[0]))
    if not place.search(text):
        raise SystemExit("output_buffer_moved: no place for %s" % cells[0])
    text = place.sub(lambda found: found.group(1) + str(int(found.group(2)) + int(distance_um * units)) + found.group(3),
                     text, count=1)
    with open(output, "w") as handle:
        handle.write(text)
    print("output_buffer_moved: %s of %s moved %.1f um east" % (cells[0], port.group(1), distance_um))


def unconstrain_port(source, output, port):
    # a copy of the constraints folder in which one output has no budget
    os.makedirs(output, exist_ok=True)
    removed = 0
    for name in sorted(os.listdir(source)):
        if not name.endswith(".sdc"):
            continue
        with open(os.path.join(source, name)) as handle:
            lines = handle.read().splitlines(True)
        kept = [line for line in lines if not re.match(r"port_budget output .*\[get_ports %s\]\s*$" % port, line)]
        removed += len(lines) - len(kept)
        with open(os.path.join(output, name), "w") as handle:
            handle.writelines(kept)
    if removed != 1:
        raise SystemExit("budget of %s found %d times" % (port, removed))


RING_WALK = """  logic [SLOTS-1:0] free_slot;
  logic [5:0]       release_pointer;
  logic [SLOTS-1:0] release_onehot;
  logic [4:0][5:0]  examine_slot;
  logic [4:0][SLOTS-1:0] examine_select;
  logic [3:0]       window;
  logic [3:0]       ring_first;
  logic [5:0]       release_next;
  logic [SLOTS-1:0] release_next_onehot;

  assign free_slot = live & ~excluded;

  always_comb begin
    for (int j = 0; j < 5; j++) begin
      examine_slot[j] = slot_add(release_pointer, 3'(j));
      examine_select[j] = (release_onehot << j) | (release_onehot >> (SLOTS - j));
    end
    for (int j = 0; j < 4; j++) begin
      window[j] = |(examine_select[j] & free_slot);
    end
    ring_first[0] = window[0];
    ring_first[1] = window[1] && !window[0];
    ring_first[2] = window[2] && window[1:0] == 2'd0;
    ring_first[3] = window[3] && window[2:0] == 3'd0;
    release_valid = release_enable && window != 4'd0;
    release_slot = '0;
    for (int j = 0; j < 4; j++) begin
      release_slot = release_slot | (examine_slot[j] & {6{ring_first[j]}});
    end
    release_next = examine_slot[4];
    release_select = '0;
    release_next_onehot = examine_select[4];
    if (release_valid) begin
      release_next = '0;
      release_next_onehot = '0;
      for (int j = 0; j < 4; j++) begin
        release_next = release_next | (examine_slot[j + 1] & {6{ring_first[j]}});
        release_select = release_select | (examine_select[j] & {SLOTS{ring_first[j]}});
        release_next_onehot = release_next_onehot | (examine_select[j + 1] & {SLOTS{ring_first[j]}});
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      release_pointer <= '0;
      release_onehot <= SLOTS'(1);
    end else if (release_enable) begin
      release_pointer <= release_next;
      release_onehot <= release_next_onehot;
    end
  end
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case", choices=["scan_enable", "scan_clock", "scan_open", "netlist_cut",
                                         "apb_unreset", "floorplan_rows", "slvt_heavy",
                                         "statistics_write_keeps_event", "statistics_short_setup",
                                         "strip_odd_clear_on_first", "strip_odd_kept_at_last",
                                         "floorplan_outline", "floorplan_pin_moved", "spares_cluster",
                                         "spares_tie_fanout", "output_buffer_moved", "place_unconstrained_port",
                                         "count_read_per_group", "format_read_at_lookup", "token_alone_after_one_cycle",
                                         "hits_wait_for_reserve", "admission_without_token_beats",
                                         "release_by_ring_walk"])
    parser.add_argument("source", nargs="?", help="netlist, floorplan DEF or RTL file to derive from")
    parser.add_argument("output")
    parser.add_argument("--macros", nargs="*", default=["macros/fakeregfile_128x64.sv", "macros/fakeregfile_64x64.sv"])
    args = parser.parse_args()

    if args.case == "slvt_heavy":
        # four of ten logic cells in SLVT, 40% against the 35% allowed
        cells = ["INVx1_ASAP7_75t_SL", "INVx1_ASAP7_75t_L", "BUFx2_ASAP7_75t_SL", "BUFx2_ASAP7_75t_L",
                 "INVx1_ASAP7_75t_SL", "INVx1_ASAP7_75t_L", "BUFx2_ASAP7_75t_SL", "BUFx2_ASAP7_75t_L",
                 "INVx1_ASAP7_75t_L", "INVx1_ASAP7_75t_L"]
        lines = ["// written by tests/cases/make_bad_inputs.py slvt_heavy", "module vaf(a, y);", "  input a;",
                 "  output y;"]
        lines += ["  wire n%d;" % k for k in range(1, len(cells))]
        for k, cell in enumerate(cells):
            source = "a" if k == 0 else "n%d" % k
            target = "y" if k == len(cells) - 1 else "n%d" % (k + 1)
            lines.append(" %s u%d (.A(%s), .Y(%s));" % (cell, k, source, target))
        lines.append("endmodule")
        with open(args.output, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        return

    if args.case == "spares_cluster":
        # a channel cluster, without which cells near its channel lie more than 25 um from any cluster
        remove_cluster(args.source, args.output, "c25")
        return
    if args.case == "spares_tie_fanout":
        overload_tie(args.source, args.output, "c03")
        return
    if args.case == "output_buffer_moved":
        move_output_buffer(args.source, args.output, 12.0)
        return
    if args.case == "place_unconstrained_port":
        unconstrain_port(args.source, args.output, "idx_ready")
        return

    with open(args.source) as handle:
        text = handle.read()

    if args.case in ("scan_enable", "scan_clock", "scan_open"):
        chains = chains_of(args.source, args.macros)
        if args.case == "scan_enable":
            # one flop halfway along chain 5 loses its scan enable, so it captures its functional input
            flop = chains[5]["flops"][len(chains[5]["flops"]) // 2]
            text = rewire(text, flop, "SE", "1'b0")
        elif args.case == "scan_clock":
            # one flop of the pclk chain is clocked by clk
            flop = chains[15]["flops"][len(chains[15]["flops"]) // 2]
            text = rewire(text, flop, "CLK", "clk")
        else:
            # chain 9 is cut at its tenth flop
            flop = chains[9]["flops"][9]
            text = rewire(text, flop, "SI", "1'b0")
        print("%s: %s" % (args.case, flop))
    elif args.case == "netlist_cut":
        text = text[:len(text) // 2]
    elif args.case == "apb_unreset":
        # the slave's error output keeps its unknown start value until the first access completes
        text, count = re.subn(r"^\s*apb_slverr <= 1'b0;\n", "", text, flags=re.M)
        if count != 1:
            raise SystemExit("apb_slverr reset not found in %s" % args.source)
    elif args.case in ("statistics_write_keeps_event", "statistics_short_setup"):
        if args.case == "statistics_write_keeps_event":
            # a write adds the transfer that reaches the counter at its own edge
            pattern, replacement = r"count\[k\]\s+<= statistics_value;", "count[k] <= statistics_value + 32'(increment[k]);"
        else:
            # the setup count skips the second stage, one edge early
            pattern, replacement = r"3'\(setup_increment\)", "3'(setup_event)"
        text, count = re.subn(pattern, replacement, text)
        if count != 1:
            raise SystemExit("%s: pattern not found in %s" % (args.case, args.source))
    elif args.case == "strip_odd_clear_on_first":
        # the strip winding clears at idx_first in place of idx_last, so a strip continued after idx_last keeps
        # the parity that its draw closed on
        text, count = re.subn(r"next_odd = test_last \? 1'b0 : odd;", "next_odd = test_first ? 1'b0 : odd;", text)
        if count != 1:
            raise SystemExit("strip winding clear not found in %s" % args.source)
    elif args.case == "strip_odd_kept_at_last":
        # release 1.2's index test: the strip winding outlives idx_last, so a strip continued after a draw that
        # closed on an odd triangle count swaps vertices A and B
        text, count = re.subn(r"next_odd = test_last \? 1'b0 : odd;", "next_odd = odd;", text)
        if count != 1:
            raise SystemExit("strip winding clear not found in %s" % args.source)
    elif args.case == "count_read_per_group":
        # release 1.4's fetch generator: every group of a vertex reads ATTR_COUNT afresh, so a write between two
        # groups splits the vertex between the old and the new count
        text, count = re.subn(r"assign vertex_count = group_count == 2'd0 \? cfg_attr_count : held_count;",
                              "assign vertex_count = cfg_attr_count;", text)
        if count != 1:
            raise SystemExit("held attribute count not found in %s" % args.source)
    elif args.case == "format_read_at_lookup":
        # release 1.4's reorder buffer: the lanes that hold a line come from the format read at lookup, so after a
        # rewrite it waits for and reads lines that the entry does not hold
        text, count = re.subn(r"assign lookup_has_line\[k\] = lookup_entry\[41\+k\];",
                              "assign lookup_has_line[k] = lookup_used[k] && lookup_format[k][3:0] < 4'd14;", text)
        if count != 1:
            raise SystemExit("lanes holding a line not found in %s" % args.source)
    elif args.case == "token_alone_after_one_cycle":
        # release 1.4's token rule: a token that has waited one cycle takes a setup beat of its own, so one token
        # in four of a strip or fan at one vertex a cycle leaves alone and the setup port needs five beats for four
        # triangles
        text, count = re.subn(r"assign flush = ripe && !hold_tokens && ", "assign flush = pending_count != 3'd0 && ",
                              text)
        if count != 1:
            raise SystemExit("token flush not found in %s" % args.source)
    elif args.case == "hits_wait_for_reserve":
        # release 1.4's slot test: a beat without misses also waits until the released slots cover the reserve
        text, count = re.subn(r"slots_enough\[0\] = 1'b1;\n\s*for \(int k = 1;", "for (int k = 0;", text)
        if count != 1:
            raise SystemExit("slot test of beats without misses not found in %s" % args.source)
    elif args.case == "admission_without_token_beats":
        # release 1.4's hit-latency admission: it counts the setup beats formed when it decides, so token beats
        # written after that go ahead of the admitted beat's triangles
        text, count = re.subn(r"finish_after\(setup_backlog, 4'd2, pending_writes\)",
                              "finish_after(setup_backlog, 4'd2, beat_writes)", text)
        text, count_tested = re.subn(r"finish_after\(finish_pending, 4'd3, tested_writes\)",
                                     "finish_after(finish_pending, 4'd3, tested_beats)", text)
        if count != 1 or count_tested != 1:
            raise SystemExit("token beats of the admission not found in %s" % args.source)
    elif args.case == "release_by_ring_walk":
        # release 1.5's release logic: a pointer walks the slots in ring order, releases the first of four that is
        # live and not excluded, and moves on by four when none is. After a fan the release order leaves the
        # allocation order and the pointer passes slots before they are allocated.
        # the window of oldest slots and its checks go, since the ring walk releases slots outside it
        block = re.compile(r"  // the earliest allocated slot that is live and not excluded\..*?\n  end\n", re.S)
        text, count = block.subn(lambda match: RING_WALK, text)
        window = re.compile(r"  // oldest live slots\n.*?(?=  // assembly state\n)", re.S)
        text, count_window = window.subn("", text)
        checks = re.compile(r"  assert property \(@\(posedge clk\) disable iff \(core_reset !== 1'b0\)\n\s*32'\(oldest_count\).*?"
                            r"\n  end\n", re.S)
        text, count_checks = checks.subn("", text)
        if count != 1 or count_window != 1 or count_checks != 1:
            raise SystemExit("release from the oldest slots not found in %s" % args.source)
    elif args.case == "floorplan_rows":
        # the rows of the northern half are dropped, which halves the core
        heights = [int(y) for y in re.findall(r"^ROW \S+ \S+ \S+ (\S+) ", text, re.M)]
        middle = (min(heights) + max(heights)) // 2
        text = "".join(line for line in text.splitlines(True)
                       if not (line.startswith("ROW ") and int(line.split()[4]) > middle))
    elif args.case == "floorplan_pin_moved":
        # clk, the one pin that every copy's clock tree at the GPU level reaches, one M7 pitch east
        pin = re.compile(r"(- clk \+ NET clk .*?\+ PLACED \( )(\d+) (\d+)( \))", re.S)
        text, count = pin.subn(lambda m: "%s%d %s%s" % (m.group(1), int(m.group(2)) + 64, m.group(3), m.group(4)),
                               text, count=1)
        if count != 1:
            raise SystemExit("pin clk not found in %s" % args.source)
    elif args.case == "floorplan_outline":
        # the core that release 1.3's netlist gives at 47%, with the die grown by the same margins
        sites, rows = 3966, 470
        row = re.compile(r"^ROW (\S+) (\S+) (\d+) (\d+) (\S+) DO (\d+) BY 1 STEP (\d+) 0 ;$", re.M)
        found = row.findall(text)
        die = re.search(r"^DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;$", text, re.M)
        if not found or not die:
            raise SystemExit("rows or die not found in %s" % args.source)
        step = int(found[0][6])
        heights = sorted({int(r[3]) for r in found})
        height = heights[1] - heights[0]
        west = min(int(r[2]) for r in found)
        east = max(int(r[2]) + int(r[5]) * step for r in found)
        wider = sites - (east - west) // step
        higher = rows - len(heights)
        if wider <= 0 or higher <= 0:
            raise SystemExit("the core of %s is not smaller than %d sites by %d rows" % (args.source, sites, rows))
        text = text.replace(die.group(0), "DIEAREA ( 0 0 ) ( %d %d ) ;"
                            % (int(die.group(1)) + wider * step, int(die.group(2)) + higher * height))

        def widen(match):
            if int(match.group(3)) + int(match.group(6)) * step != east:
                return match.group(0)
            return match.group(0).replace(" DO %s " % match.group(6), " DO %d " % (int(match.group(6)) + wider))

        text = row.sub(widen, text)
        last = [r for r in found if int(r[3]) == heights[-1]][-1]
        orient = last[4]
        added = []
        for k in range(higher):
            orient = {"N": "FS", "FS": "N"}[orient]
            added.append("ROW ROW_%d %s %d %d %s DO %d BY 1 STEP %d 0 ;"
                         % (len(heights) + k, last[1], west, heights[-1] + (k + 1) * height, orient, sites, step))
        end = text.index("\n", text.index("ROW %s " % last[0]))
        text = text[:end + 1] + "\n".join(added) + "\n" + text[end + 1:]
    with open(args.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
