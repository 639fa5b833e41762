import argparse
import random
import re
import subprocess
import sys
from pathlib import Path

EXTRA_BITS = 64
HALF_PERIOD_NS = 20

parser = argparse.ArgumentParser()
parser.add_argument("--chains", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--work", required=True)
parser.add_argument("--timeout", type=int, default=600)
parser.add_argument("models", nargs="+")
arguments = parser.parse_args()


def fail(message):
    print(f"FAIL scan_shift: {message}")
    sys.exit(1)


def read_chains(path):
    chains = {}
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit():
            fail(f"{path}:{number}: cannot parse {line!r}")
        chain, position, instance, clock = int(fields[0]), int(fields[1]), fields[2], fields[3]
        chains.setdefault(chain, []).append((position, instance, clock))
    for chain, members in chains.items():
        members.sort()
        if [position for position, _, _ in members] != list(range(len(members))):
            fail(f"chain {chain} in {path} does not number its flops 0 to {len(members) - 1}")
        if len({clock for _, _, clock in members}) != 1:
            fail(f"chain {chain} mixes clocks")
    return chains


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name) else f"\\{name} "


chains = read_chains(arguments.chains)
try:
    netlist = Path(arguments.netlist).read_text()
except OSError as error:
    fail(f"cannot read {arguments.netlist}: {error.strerror}")

# chains against the netlist's ports and scan flops
width = re.search(r"input\s+\[(\d+):0\]\s+scan_in\s*;", netlist)
if not width:
    fail(f"{arguments.netlist} has no scan_in port")
ports = int(width.group(1)) + 1
if sorted(chains) != list(range(ports)):
    fail(f"{len(chains)} chains in {arguments.chains} for {ports} scan_in ports")
flops = set(re.findall(r"^\s*sg13g2_sdf\w+\s+(\\\S+|\w+)\s*\(", netlist, re.MULTILINE))
flops = {name.lstrip("\\") for name in flops}
listed = {instance for members in chains.values() for _, instance, _ in members}
if flops - listed:
    fail(f"{len(flops - listed)} scan flops are on no chain, such as {sorted(flops - listed)[0]}")
if listed - flops:
    fail(f"{len(listed - flops)} listed flops are not scan flops of the netlist, such as {sorted(listed - flops)[0]}")

# a random pattern on each chain, long enough to fill the longest
lengths = {chain: len(members) for chain, members in chains.items()}
edges = max(lengths.values()) + EXTRA_BITS
generator = random.Random(1)
pattern = {chain: [generator.randint(0, 1) for _ in range(edges)] for chain in chains}

work = Path(arguments.work)
work.mkdir(parents=True, exist_ok=True)
with open(work / "stimulus.mem", "w") as stimulus, open(work / "expected.mem", "w") as expected:
    for edge in range(edges):
        stimulus.write("".join(str(pattern[chain][edge]) for chain in reversed(range(ports))) + "\n")
        expected.write("".join(str(pattern[chain][edge + 1 - lengths[chain]])
                               if edge + 1 >= lengths[chain] else "x"
                               for chain in reversed(range(ports))) + "\n")

# after the last edge the flop at position p holds the bit driven p edges before it
holds = []
for chain, members in chains.items():
    for position, instance, _ in members:
        bit = pattern[chain][edges - 1 - position]
        holds.append(f"        if (dut.{escaped(instance)}.Q !== 1'b{bit}) begin\n"
                     f"            misplaced = misplaced + 1;\n"
                     f"            if (misplaced <= 5) $display(\"  chain {chain} position {position} "
                     f"{instance.replace(chr(92), '')} holds %b\", dut.{escaped(instance)}.Q);\n"
                     f"        end")

bench = f"""`timescale 1ns / 10ps

module scan_shift_tb;

    reg clock = 1'b0;
    reg [{ports - 1}:0] scan_in = 0;
    wire [{ports - 1}:0] scan_out;
    reg [{ports - 1}:0] stimulus [0:{edges - 1}];
    reg [{ports - 1}:0] expected [0:{edges - 1}];
    integer edge_count;
    integer chain;
    integer compared [0:{ports - 1}];
    integer wrong [0:{ports - 1}];
    integer misplaced;

    harq_combiner dut (
        .clk_core (clock), .clk_cfg (clock), .clk_dmd (clock),
        .rst_core_n (1'b1), .rst_cfg_n (1'b1), .rst_dmd_n (1'b1),
        .dmd_valid (1'b0), .dmd_data (20'd0), .dmd_sop (1'b0), .dmd_seq (8'd0),
        .desc_valid (1'b0), .desc_data (64'd0), .dec_ready (1'b1),
        .s_axi_awaddr (12'd0), .s_axi_awvalid (1'b0), .s_axi_wdata (32'd0), .s_axi_wstrb (4'd0),
        .s_axi_wvalid (1'b0), .s_axi_bready (1'b1), .s_axi_araddr (12'd0), .s_axi_arvalid (1'b0),
        .s_axi_rready (1'b1),
        .scan_en (1'b1), .test_mode (1'b1), .scan_in (scan_in), .scan_out (scan_out)
    );

    initial begin
        $readmemb("{work / 'stimulus.mem'}", stimulus);
        $readmemb("{work / 'expected.mem'}", expected);
        for (chain = 0; chain < {ports}; chain = chain + 1) begin
            compared[chain] = 0;
            wrong[chain] = 0;
        end
        misplaced = 0;

        for (edge_count = 0; edge_count < {edges}; edge_count = edge_count + 1) begin
            scan_in = stimulus[edge_count];
            #{HALF_PERIOD_NS} clock = 1'b1;
            #{HALF_PERIOD_NS // 2};
            for (chain = 0; chain < {ports}; chain = chain + 1) begin
                if (expected[edge_count][chain] === 1'b0 || expected[edge_count][chain] === 1'b1) begin
                    compared[chain] = compared[chain] + 1;
                    if (scan_out[chain] !== expected[edge_count][chain]) wrong[chain] = wrong[chain] + 1;
                end
            end
            #{HALF_PERIOD_NS - HALF_PERIOD_NS // 2} clock = 1'b0;
        end

{chr(10).join(holds)}

        for (chain = 0; chain < {ports}; chain = chain + 1)
            $display("chain %0d compared %0d wrong %0d", chain, compared[chain], wrong[chain]);
        $display("misplaced %0d", misplaced);
        $finish;
    end

endmodule
"""
(work / "scan_shift_tb.v").write_text(bench)

# compile and run
build = ["iverilog", "-g2012", "-DFUNCTIONAL", "-o", str(work / "scan_shift.vvp"), "-s", "scan_shift_tb",
         str(work / "scan_shift_tb.v"), arguments.netlist, *arguments.models]
try:
    result = subprocess.run(build, capture_output=True, text=True, timeout=arguments.timeout)
    if result.returncode:
        errors = [line for line in result.stderr.splitlines() if "sorry: ifnone" not in line]
        fail(f"iverilog stopped: {errors[:3]}")
    result = subprocess.run(["vvp", "-n", str(work / "scan_shift.vvp")], capture_output=True, text=True,
                            timeout=arguments.timeout)
except subprocess.TimeoutExpired:
    fail(f"simulation did not end within {arguments.timeout} s")
(work / "vvp.log").write_text(result.stdout + result.stderr)

counts = {int(chain): (int(compared), int(wrong)) for chain, compared, wrong
          in re.findall(r"^chain (\d+) compared (\d+) wrong (\d+)$", result.stdout, re.MULTILINE)}
misplaced = re.search(r"^misplaced (\d+)$", result.stdout, re.MULTILINE)
if sorted(counts) != list(range(ports)) or not misplaced:
    fail(f"the simulation gave no result (see {work / 'vvp.log'})")
for line in result.stdout.splitlines():
    if line.startswith("  "):
        print(line)
bad = []
for chain in sorted(counts):
    compared, wrong = counts[chain]
    print(f"  chain {chain} on {chains[chain][0][2]:<8} {lengths[chain]:4d} flops  "
          f"{compared} bits out, {wrong} wrong")
    if wrong or compared < EXTRA_BITS:
        bad.append(str(chain))

figures = (f"{ports} chains, {sum(lengths.values())} flops, {min(lengths.values())} to "
           f"{max(lengths.values())} long, {edges} shift cycles at {2 * HALF_PERIOD_NS} ns")
if bad or int(misplaced.group(1)):
    fail(f"{figures}; wrong bits out of chains {', '.join(bad) or '(none)'}, "
         f"{misplaced.group(1)} flops hold another bit than their position predicts")
print(f"PASS scan_shift: {figures}, every bit out after exactly its chain's length")
