#!/usr/bin/env python3

import os
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
SCRIPT = os.path.join(HERE, "clock_detours.py")

HEAD = """VERSION 5.8 ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 100000 ) ;
COMPONENTS 4 ;
    - root BUFx4_ASAP7_75t_R + PLACED ( 10000 10000 ) N ;
    - near DFFHQNx1_ASAP7_75t_R + PLACED ( 20000 10000 ) N ;
    - far DFFHQNx1_ASAP7_75t_R + PLACED ( 60000 10000 ) N ;
    - block rrp_block + FIXED ( 30000 0 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 10000 42 ) N ;
END PINS
"""

# The net to the far flop climbs 40 um over the block and comes back down: 130 um for 50.
ROUTES = {
    "clk": "      + ROUTED M5 ( 10000 42 ) ( * 10000 ) ;\n",
    "clknet_0_clk": ("      + ROUTED M4 ( 10000 10000 ) ( 20000 * )\n"
                     "      NEW M4 ( 20000 10000 ) VIA45\n"
                     "      NEW M5 ( 20000 10000 ) ( * 50000 )\n"
                     "      NEW M5 ( 20000 50000 ) VIA56\n"
                     "      NEW M6 ( 20000 50000 ) ( 60000 * )\n"
                     "      NEW M6 ( 60000 50000 ) VIA56\n"
                     "      NEW M5 ( 60000 50000 ) ( * 10000 ) ;\n"),
    "data": "      + ROUTED M2 ( 20000 10000 ) ( 60000 * ) ;\n",
}

LEF = """VERSION 5.8 ;
MACRO rrp_block
  CLASS BLOCK ;
  SIZE 20 BY 60 ;
END rrp_block
"""


def nets(clock, routed):
    lines = []
    if clock:
        lines.append("    - clk ( PIN clk ) ( root A ) + USE SIGNAL\n" + (ROUTES["clk"] if routed else "      ;\n"))
        lines.append("    - clknet_0_clk ( root Y ) ( near CLK ) ( far CLK ) + USE CLOCK\n"
                     + (ROUTES["clknet_0_clk"] if routed else "      ;\n"))
    lines.append("    - data ( near QN ) ( far D ) + USE SIGNAL\n" + (ROUTES["data"] if routed else "      ;\n"))
    return f"NETS {len(lines)} ;\n" + "".join(lines) + "END NETS\nEND DESIGN\n"


def write(folder, name, text):
    path = os.path.join(folder, name)
    with open(path, "w") as sink:
        sink.write(text)
    return path


def run(*arguments):
    result = subprocess.run([sys.executable, SCRIPT, *arguments], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def main():
    failed = 0
    with tempfile.TemporaryDirectory() as folder:
        cts = write(folder, "cts.def", HEAD + nets(clock=True, routed=False))
        final = write(folder, "final.def", HEAD + nets(clock=True, routed=True))
        plain = write(folder, "plain.def", HEAD.replace("- clk + NET clk", "- data_in + NET data") + nets(clock=False, routed=True))
        lef = write(folder, "block.lef", LEF)

        cases = [
            ("detour found", ["--cts", cts, "--final", final, "--lef", lef], 0,
             ["DETOURS (1)", "clknet_0_clk", "130.0", "over block"]),
            ("detour fails on request", ["--cts", cts, "--final", final, "--fail-on-detour"], 1, ["DETOURS (1)"]),
            ("missing file", ["--cts", os.path.join(folder, "none.def"), "--final", final], 2, ["cannot read"]),
            ("no clock nets", ["--cts", plain, "--final", plain], 2, ["holds no clock nets"]),
            ("unrouted final", ["--cts", cts, "--final", cts], 2, ["no routed clock wires"]),
            ("not a DEF", ["--cts", lef, "--final", final], 2, ["no NETS section"]),
        ]
        for name, arguments, status_wanted, texts in cases:
            status, output = run(*arguments)
            missing = [text for text in texts if text not in output]
            if status != status_wanted or missing:
                failed += 1
                print(f"FAIL {name}: exit {status}, wanted {status_wanted}, missing {missing}\n{output}")
            else:
                print(f"ok   {name} (exit {status})")
    print(f"{len(cases) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
