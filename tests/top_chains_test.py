#!/usr/bin/env python3
#------------------------------------------------------------------------------
# top_chains_test.py
# Chain tracer run on good and bad chains
#------------------------------------------------------------------------------

import os
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts", "top_chains.py")
FLOP = "SDFHx1_ASAP7_75t_R"

# ---- partition: one chain of two flops ----
PART = f"""
module tfo_part (core_clk, scan_en, scan_in, scan_out, d);
  input core_clk;
  input scan_en;
  input [0:0] scan_in;
  output [0:0] scan_out;
  input d;
  wire link;
  {FLOP} p0 (.CLK(core_clk), .D(d), .SE(scan_en), .SI(scan_in[0]), .QN(link));
  {FLOP} p1 (.CLK(core_clk), .D(d), .SE(scan_en), .SI(link), .QN(scan_out[0]));
endmodule
"""

PART_CHAINS = """# chain scan_in scan_out clock length inverted first last
chain0 scan_in[0] scan_out[0] core_clk 2 0 p0 p1
"""

# ---- top: chain 0 through the partition and two top flops, chain 1 own ----
# {ahead} and {cut} plant the faults.
TOP = """
module tfo_top (core_clk, scan_en, scan_in, scan_out, d);
  input core_clk;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;
  input d;
  wire part_in, part_out, t0_qn, buffered;
  {ahead}
  tfo_part u_part_0 (.core_clk(core_clk), .scan_en(scan_en), .scan_in(part_in), .scan_out(part_out), .d(d));
  FLOP t0 (.CLK(core_clk), .D(d), .SE(scan_en), .SI(part_out), .QN(t0_qn));
  BUFx2_ASAP7_75t_R b0 (.A(t0_qn), .Y(buffered));
  FLOP t1 (.CLK(core_clk), .D(d), .SE(scan_en), .SI({cut}), .QN(scan_out[0]));
  FLOP t2 (.CLK(core_clk), .D(d), .SE(scan_en), .SI(scan_in[1]), .QN(scan_out[1]));
endmodule
""".replace("FLOP", FLOP)

GOOD = {"ahead": "assign part_in = scan_in[0];", "cut": "buffered"}
AHEAD = {"ahead": f"{FLOP} t9 (.CLK(core_clk), .D(d), .SE(scan_en), .SI(scan_in[0]), .QN(part_in));",
         "cut": "buffered"}
CUT = {"ahead": "assign part_in = scan_in[0];", "cut": "1'b0"}

TOP_CHAINS = """# chain scan_in scan_out clock length inverted first last
chain0 u_part_0/scan_out[0] scan_out[0] core_clk 2 0 t0 t1
chain1 scan_in[1] scan_out[1] core_clk 1 1 t2 t2
"""

TABLE = """## test table
# chain scan_out clock length top_flops
chain0 scan_out[0] core_clk 4 2
chain1 scan_out[1] core_clk 1 1
"""
SHORT_TABLE = TABLE.replace("scan_out[0] core_clk 4 2", "scan_out[0] core_clk 3 2")

# top netlist, table, expected verdict, text that the output must hold
RUNS = [
    (GOOD,  TABLE,       "PASS", "2 chains of tfo_top, 5 flops, 1 through 1 partitions, longest 4, each as its table"),
    (CUT,   TABLE,       "FAIL", "the path reaches the constant 0"),
    (GOOD,  SHORT_TABLE, "FAIL", "scan_out[0] holds 4 flops, the table says 3"),
    (AHEAD, TABLE,       "FAIL", "scan_out[0] has 1 top flops ahead of u_part_0"),
]


def main():
    failures = 0
    with tempfile.TemporaryDirectory() as scratch:
        def write(name, text):
            path = os.path.join(scratch, name)
            with open(path, "w", encoding="utf-8") as output:
                output.write(text)
            return path

        part = write("part.v", PART)
        part_chains = write("part_chains.txt", PART_CHAINS)
        top_chains = write("top_chains.txt", TOP_CHAINS)
        for number, (faults, table, verdict, text) in enumerate(RUNS):
            top = write(f"top_{number}.v", TOP.format(**faults))
            expect = write(f"table_{number}.txt", table)
            result = subprocess.run([sys.executable, SCRIPT, "--top-netlist", top, "--top-chains", top_chains,
                                     "--part-netlist", part, "--part-chains", part_chains, "--expect", expect,
                                     "--out", os.path.join(scratch, f"out_{number}.txt")],
                                    capture_output=True, text=True)
            output = result.stdout + result.stderr
            passed = result.returncode == 0
            good = passed == (verdict == "PASS") and text in output
            print(f"{'ok  ' if good else 'MISS'} run {number}: want {verdict} with '{text}'")
            if not good:
                failures += 1
                print("     " + output.strip().replace("\n", "\n     "))
    if failures:
        print(f"top_chains_test: FAIL: {failures} of {len(RUNS)} runs")
        sys.exit(1)
    print(f"top_chains_test: PASS: {len(RUNS)} runs")


if __name__ == "__main__":
    main()
