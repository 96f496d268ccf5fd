# Scan shift testbench for the layout netlist, after a check of the chain file
# against it: scan_bench.py NETLIST CHAINS OUT_DIR MODEL...

import fnmatch
import os
import pathlib
import re
import sys

CHAINS = 16
ALTERNATING = 32
WALKING = 64
LFSR = 32
SNAPSHOTS = 11

netlist_path, chains_path, out_dir = (pathlib.Path(arg) for arg in sys.argv[1:4])
models = [pathlib.Path(arg) for arg in sys.argv[4:]]
if not models:
    sys.exit("FAIL: no cell or macro models given")
for path in [netlist_path, chains_path, *models]:
    if not path.is_file():
        sys.exit(f"FAIL: cannot read {path}")

# Chain file
chains = []
for line in chains_path.read_text().splitlines():
    if line.startswith("#") or not line.strip():
        continue
    words = line.split()
    if words[0] == "chain":
        index, clock, length, polarity = words[1], words[2], int(words[3]), words[4]
        if int(index) != len(chains) or polarity not in ("true", "inverted"):
            sys.exit(f"FAIL: chain file line '{line}'")
        chains.append({"clock": clock, "length": length, "inverted": polarity == "inverted", "flops": []})
    elif chains and len(words) == 1:
        chains[-1]["flops"].append(words[0])
    else:
        sys.exit(f"FAIL: chain file line '{line}'")
if len(chains) != CHAINS:
    sys.exit(f"FAIL: {len(chains)} chains in {chains_path}, {CHAINS} expected")
for index, chain in enumerate(chains):
    expected_clock = "hclk" if index == CHAINS - 1 else "clk"
    if chain["length"] == 0 or chain["length"] != len(chain["flops"]) or chain["clock"] != expected_clock:
        sys.exit(f"FAIL chain {index}: header gives {chain['length']} flops on {chain['clock']}, "
                 f"the list {len(chain['flops'])}, {expected_clock} expected")

# Every scan flop of the netlist lies in exactly one chain
text = netlist_path.read_text()
top = re.search(r"^module caiman_ddc \(.*?\);(.*?)^endmodule", text, re.S | re.M)
if not top:
    sys.exit(f"FAIL: no module caiman_ddc in {netlist_path}")
scan_flops = set(re.findall(r"^\s*SDFH\w+ \\?(\S+)\s+\(", top.group(1), re.M))

# Spare flip-flops, named by SCAN_SPARES, stay out of the chains, but for
# those that a fix has taken (SCAN_SPARES_USED)
spare_pattern = os.environ.get("SCAN_SPARES", "")
spares_used = set(os.environ.get("SCAN_SPARES_USED", "").split())
spares = {name for name in scan_flops
          if spare_pattern and fnmatch.fnmatchcase(name, spare_pattern) and name not in spares_used}
if spares:
    print(f"{len(spares)} spare flip-flops outside the chains")
scan_flops -= spares
listed = [name for chain in chains for name in chain["flops"]]
unknown = [name for name in listed if name not in scan_flops]
if unknown or len(set(listed)) != len(listed) or len(listed) != len(scan_flops):
    sys.exit(f"FAIL: the chains list {len(listed)} flops, {len(set(listed))} distinct, for {len(scan_flops)} "
             f"scan flops in the netlist; {len(unknown)} not found there" + (f", such as {unknown[0]}" if unknown else ""))

# Stream per chain: alternating bits, then a walking one placed apart for each
# chain, so that two swapped chains of equal length differ, then the sequence
# of a 10-bit LFSR (x^10 + x^7 + 1). In the last SNAPSHOTS cycles every flop
# is sampled, and the LFSR gives each place in a chain a pattern of its own.
cycles = max(chain["length"] for chain in chains) + ALTERNATING + WALKING + LFSR
streams = []
for index in range(CHAINS):
    bits = [t % 2 for t in range(ALTERNATING)]
    bits += [int(t == 8 + 3 * index) for t in range(WALKING)]
    state = index + 1
    while len(bits) < cycles:
        bits.append((state >> 9 ^ state >> 6) & 1)
        state = (state << 1 | bits[-1]) & 0x3FF
    streams.append(bits)
    patterns = {tuple(bits[t - k] ^ (k % 2 == 0) for t in range(cycles - SNAPSHOTS, cycles))
                for k in range(chains[index]["length"])}
    if len(patterns) != chains[index]["length"]:
        sys.exit(f"FAIL chain {index}: the stream does not tell its flops apart")
out_dir.mkdir(parents=True, exist_ok=True)
(out_dir / "stream.mem").write_text(
    "".join("".join(str(streams[c][t]) for c in reversed(range(CHAINS))) + "\n" for t in range(cycles)))

# Ports: inputs low except the clocks, resets and test controls
declarations = re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);", top.group(1), re.M)
driven = {"clk": "clk", "hclk": "hclk", "rst_n": "1'b1", "hresetn": "1'b1", "test_mode": "1'b1",
          "scan_en": "1'b1", "scan_in": "scan_in", "scan_out": "scan_out"}
idle = {"input": "'0", "output": ""}
ports = ",\n".join(f"    .{name}({driven.get(name, idle[kind])})" for kind, _, name in declarations)

probes = [f"    flop({index}, {k}, dut.\\{name} .QN, t);"
          for index, chain in enumerate(chains) for k, name in enumerate(chain["flops"])]

lengths = ", ".join(str(chain["length"]) for chain in chains)
inversions = "".join(str(int(chain["inverted"])) for chain in reversed(chains))
(out_dir / "scan_tb.sv").write_text(f"""`timescale 1ns/1ps
module scan_tb;
  localparam int CYCLES = {cycles};
  localparam int LENGTH [{CHAINS}] = '{{{lengths}}};
  localparam logic [{CHAINS - 1}:0] INVERTED = {CHAINS}'b{inversions};

  logic clk = 0;
  logic hclk = 0;
  logic [{CHAINS - 1}:0] scan_in = '0;
  wire [{CHAINS - 1}:0] scan_out;
  logic [{CHAINS - 1}:0] stream [CYCLES];
  int out_errors [{CHAINS}];
  int first_error [{CHAINS}];
  int flop_errors [{CHAINS}];
  int failed = 0;

  always #5 clk = ~clk;
  always #5 hclk = ~hclk;

  caiman_ddc dut (
{ports}
  );

  // After edge t, flop k of a chain holds the bit taken at edge t - k, and
  // every flop inverts
  task automatic flop(int chain, int place, logic value, int t);
    if (value !== (stream[t - place][chain] ^ (place % 2 == 0))) flop_errors[chain]++;
  endtask

  task automatic check_flops(int t);
{chr(10).join(probes)}
  endtask

  initial begin
    $readmemb("{out_dir.resolve()}/stream.mem", stream);
    foreach (first_error[c]) first_error[c] = -1;

    // Shift: new bits after the falling edge, scan_out just ahead of the rising one
    for (int t = 0; t < CYCLES; t++) begin
      #1 scan_in = stream[t];
      #3;
      for (int c = 0; c < {CHAINS}; c++) begin
        if (t >= LENGTH[c] && scan_out[c] !== (stream[t - LENGTH[c]][c] ^ INVERTED[c])) begin
          if (first_error[c] < 0) first_error[c] = t;
          out_errors[c]++;
        end
      end
      #6;
      if (t >= CYCLES - {SNAPSHOTS}) check_flops(t);
    end

    for (int c = 0; c < {CHAINS}; c++) begin
      if (out_errors[c] == 0 && flop_errors[c] == 0) begin
        $display("PASS chain %2d  %4d flops  %s", c, LENGTH[c], INVERTED[c] ? "inverted" : "true");
      end else begin
        $display("FAIL chain %2d  %4d flops  %s: %0d of %0d cycles wrong at scan_out%s, %0d flop samples wrong",
                 c, LENGTH[c], INVERTED[c] ? "inverted" : "true", out_errors[c], CYCLES - LENGTH[c],
                 out_errors[c] ? $sformatf(" from cycle %0d", first_error[c]) : "", flop_errors[c]);
        failed++;
      end
    end
    if (failed) $error("%0d of {CHAINS} chains failed", failed);
    $finish;
  end
endmodule
""")

(out_dir / "files.f").write_text("\n".join(
    [str(path.resolve()) for path in [*models, netlist_path]]
    + [str((out_dir / "scan_tb.sv").resolve())]) + "\n")
print(f"scan bench: {CHAINS} chains, {len(listed)} flops, {cycles} cycles")
