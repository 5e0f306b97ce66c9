#!/usr/bin/env python3
# Scan shift bench of a laid-out level
import argparse
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import NetlistError, read_lef_pins, read_netlist  # noqa: E402

BIT = re.compile(r"^(.*)\[(\d+)\]$")
FLAVOUR = re.compile(r"_ASAP7_75t_(L|SL|R)$")


def escaped(name):
    return "\\" + name + " "


def net_name(net):
    """A net's name in the model, apart from every port name."""
    return escaped("n/" + net)


def group_bits(names):
    """{bus: width or None} from bit names such as scan_in[3]."""
    buses = {}
    for name in names:
        found = BIT.match(name)
        if found:
            bus, index = found.group(1), int(found.group(2))
            buses[bus] = max(buses.get(bus) or 0, index + 1)
        else:
            buses[name] = None
    return buses


def read_stitch_report(path):
    lengths = defaultdict(int)
    with open(path) as report:
        for line in report:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 3 or not words[0].isdigit() or not words[1].isdigit():
                raise NetlistError(f"{path}: unreadable line: {line.strip()}")
            lengths[int(words[0])] += 1
    if not lengths:
        raise NetlistError(f"{path}: no chain")
    return dict(lengths)


def write_model(netlist, pins, path):
    """The netlist as structural Verilog, with every cell in the flavour that the kit models."""
    ports = group_bits(netlist.ports)
    port_bit = {}
    with open(path, "w") as out:
        out.write(f"module {netlist.top} (\n  " + ",\n  ".join(ports) + "\n);\n")
        for bus, width in ports.items():
            bit_name = f"{bus}[0]" if width else bus
            direction = netlist.ports[bit_name].lower()
            out.write(f"  {direction} {'[%d:0] ' % (width - 1) if width else ''}{bus};\n")
        for net in netlist.nets:
            out.write(f"  wire {net_name(net)};\n")

        # Join the nets to the port bits
        for net, members in netlist.nets.items():
            for instance, pin in members:
                if instance is not None:
                    continue
                if netlist.ports[pin] == "INPUT":
                    out.write(f"  assign {net_name(net)} = {pin};\n")
                else:
                    out.write(f"  assign {pin} = {net_name(net)};\n")
                port_bit[pin] = net

        # Tie an output port that no net reaches
        for bit, direction in netlist.ports.items():
            if direction == "OUTPUT" and bit not in port_bit:
                out.write(f"  assign {bit} = 1'bz;\n")

        skipped = 0
        for name, (master, connections) in netlist.instances.items():
            if not connections:
                skipped += 1
                continue
            model = FLAVOUR.sub("_ASAP7_75t_R", master)
            buses = defaultdict(dict)
            for pin, net in connections.items():
                found = BIT.match(pin)
                if found:
                    buses[found.group(1)][int(found.group(2))] = net
                else:
                    buses[pin][None] = net
            links = []
            for pin, bits in buses.items():
                if None in bits:
                    links.append(f".{pin}({net_name(bits[None])})")
                else:
                    width = group_bits(pins[master]).get(pin) or max(bits) + 1
                    parts = [net_name(bits[index]) if index in bits else "1'bz" for index in range(width - 1, -1, -1)]
                    links.append(f".{pin}({{{', '.join(parts)}}})")
            out.write(f"  {model} {escaped(name)} ({', '.join(links)});\n")
        out.write("endmodule\n")
    return skipped


def write_block_stub(name, directions, path):
    """A hardened block as a box with its pins alone."""
    buses = group_bits(directions)
    with open(path, "w") as out:
        out.write(f"module {name} (" + ", ".join(buses) + ");\n")
        for bus, width in buses.items():
            bit_name = f"{bus}[0]" if width else bus
            direction = {"INPUT": "input", "OUTPUT": "output"}.get(directions[bit_name], "inout")
            out.write(f"  {direction} {'[%d:0] ' % (width - 1) if width else ''}{bus};\n")
        out.write("endmodule\n")


def write_bench(netlist, lengths, path, label):
    top = netlist.top
    ports = group_bits(netlist.ports)
    chains = len(lengths)
    longest = max(lengths.values())
    cycles = 2 * longest + 64
    with open(path, "w") as out:
        out.write(f"// Scan shift bench of {netlist.top}\n\n`timescale 1ns / 1ps\n\nmodule scan_shift_tb;\n\n")
        out.write(f"  localparam int CHAINS = {chains};\n  localparam int CYCLES = {cycles};\n")
        out.write("  localparam int LENGTH [CHAINS] = '{" + ", ".join(str(lengths[k]) for k in range(chains)) + "};\n\n")
        for bus, width in ports.items():
            out.write(f"  logic {'[%d:0] ' % (width - 1) if width else ''}{bus};\n")
        out.write(f"\n  {netlist.top} dut (" + ", ".join(f".{bus}({bus})" for bus in ports) + ");\n\n")
        out.write("""  logic shift_in [CHAINS][CYCLES];
  logic shift_out [CHAINS][CYCLES];
  logic [31:0] lfsr;
  int failures;

  // Shift at 100 MHz with scan_en held high
  initial begin
""")
        for bus, width in ports.items():
            bit_name = f"{bus}[0]" if width else bus
            if netlist.ports[bit_name] != "INPUT" or bus == "clk":
                continue
            value = "'1" if bus == "scan_en" else "'0"
            out.write(f"    {bus} = {value};\n")
        out.write(f"""    clk = 1'b0;
    lfsr = 32'hACE1_2024;
    failures = 0;
    $display("{label}: shifting %0d cycles through %0d chains", CYCLES, CHAINS);
    for (int t = 0; t < CYCLES; t++) begin
      #5 clk = 1'b1;
      #5 clk = 1'b0;
      for (int k = 0; k < CHAINS; k++) begin
        shift_out[k][t] = scan_out[k];
        lfsr = {{lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]}};
        shift_in[k][t] = lfsr[0];
        scan_in[k] = lfsr[0];
      end
    end

    // Find the delay and polarity at which each chain's output repeats its input
    for (int k = 0; k < CHAINS; k++) begin
      int found_length;
      int found_inverted;
      found_length = -1;
      found_inverted = 0;
      for (int delay = 1; delay < CYCLES - 32 && found_length < 0; delay++) begin
        for (int inverted = 0; inverted < 2 && found_length < 0; inverted++) begin
          bit same;
          same = 1'b1;
          for (int t = 0; t + delay < CYCLES && same; t++) begin
            if (shift_out[k][t + delay] !== (shift_in[k][t] ^ inverted[0])) same = 1'b0;
          end
          if (same) begin
            found_length = delay;
            found_inverted = inverted;
          end
        end
      end
      if (found_length < 0) begin
        $display("{label}: chain %0d does not shift (stitch report: %0d flops)", k, LENGTH[k]);
        failures++;
      end else begin
        $display("{label}: chain %0d: %0d stages, output %s (stitch report: %0d flops, every stage inverts)",
                 k, found_length, found_inverted ? "inverted" : "true", LENGTH[k]);
        if (found_length != LENGTH[k] || found_inverted != LENGTH[k] % 2) failures++;
      end
      $display("FIGURE scan_chain_length_{top}_%0d %0d", k, found_length);
    end
    if (failures != 0) $error("{label}: FAIL %0d of %0d chains", failures, CHAINS);
    else $display("{label}: PASS");
    $finish;
  end

endmodule
""")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="flat Verilog or DEF of a laid-out level")
    parser.add_argument("--top", required=True)
    parser.add_argument("--stitch", required=True, help="the flow's scan chain report")
    parser.add_argument("--chains", type=int, help="chains of this level's own flops (default: all of the report)")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--block", nargs="*", default=[], help="hardened blocks, simulated as boxes")
    parser.add_argument("--block-layout", nargs=3, metavar=("NAME", "NETLIST", "STITCH"),
                        help="a hardened block simulated from its layout, with its chains shifted from the top's ports")
    parser.add_argument("--cell-models", nargs="+", required=True, help="the kit's Verilog cell models")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    label = f"scan shift {args.top}"
    os.makedirs(args.work, exist_ok=True)
    try:
        print(f"{label}: reading {args.stitch}", flush=True)
        lengths = read_stitch_report(args.stitch)
        print(f"{label}: reading {args.netlist}", flush=True)
        netlist = read_netlist(args.netlist, args.top)
        pins = read_lef_pins(args.lef)
    except (NetlistError, OSError) as error:
        print(f"{label}: FAIL cannot run: {error}")
        return 1

    chains = args.chains or len(lengths)
    if sorted(lengths) != list(range(len(lengths))) or chains > len(lengths):
        print(f"{label}: FAIL the stitch report holds chains {sorted(lengths)}, {chains} expected")
        return 1
    lengths = {k: lengths[k] for k in range(chains)}

    # Chains of the blocks follow the top's own, two ports to a block as the top's port map gives
    block_netlist = None
    if args.block_layout:
        block, block_path, block_stitch = args.block_layout
        try:
            block_lengths = read_stitch_report(block_stitch)
            print(f"{label}: reading {block_path}", flush=True)
            block_netlist = read_netlist(block_path, block)
        except (NetlistError, OSError) as error:
            print(f"{label}: FAIL cannot run: {error}")
            return 1
        instances = sorted(name for name, (master, _) in netlist.instances.items() if master == block)
        ports = group_bits(netlist.ports).get("scan_in") or 0
        if ports != chains + len(instances) * len(block_lengths):
            print(f"{label}: FAIL {ports} scan ports against {chains} own chains and {len(instances)} blocks "
                  f"of {len(block_lengths)} chains")
            return 1
        for k in range(chains, ports):
            lengths[k] = block_lengths[(k - chains) % len(block_lengths)]
        print(f"{label}: {len(instances)} {block} blocks from their layout, chains of "
              f"{', '.join(str(block_lengths[c]) for c in sorted(block_lengths))} flops each")
    for k in range(len(lengths)):
        for port in (f"scan_in[{k}]", f"scan_out[{k}]"):
            if port not in netlist.ports:
                print(f"{label}: FAIL no port {port}")
                return 1
    print(f"{label}: own chains of {', '.join(str(lengths[k]) for k in range(chains))} flops in the stitch report")

    files = [f"-v {model}" for model in args.cell_models]
    for block in args.block:
        if block not in pins:
            print(f"{label}: FAIL no LEF for block {block}")
            return 1
        stub = os.path.join(args.work, f"{block}_box.v")
        write_block_stub(block, pins[block], stub)
        files.append(stub)
        print(f"{label}: {block} is a box with its pins alone; its own chains are not shifted here")
    if block_netlist is not None:
        block_model = os.path.join(args.work, f"{block_netlist.top}_model.v")
        write_model(block_netlist, pins, block_model)
        files.append(block_model)
    model = os.path.join(args.work, f"{args.top}_model.v")
    skipped = write_model(netlist, pins, model)
    print(f"{label}: {len(netlist.instances) - skipped} cells in the model, {skipped} without signal pins left out")
    bench = os.path.join(args.work, "scan_shift_tb.sv")
    write_bench(netlist, lengths, bench, label)
    files += [model, bench]
    with open(os.path.join(args.work, "files.f"), "w") as handle:
        handle.write("\n".join(files) + "\n")
    print(f"{label}: bench and file list written to {args.work}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
