#!/usr/bin/env python3
import re
import subprocess
import sys
import tempfile
from math import pi
from pathlib import Path

PDK = Path("/opt/pdk/asap7")
LEF_DIR = Path("/opt/orfs/flow/platforms/asap7/lef")
SIZES = ["DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6", "DECAPx10"]
FLAVOURS = ["L", "SL"]
CORNERS = [("TT", 0.70, 25), ("SS", 0.63, 100)]
FREQUENCIES = [1e8, 1e9]
RAIL_TOLERANCE = 0.01  # volts
LIBERTY_FIN_CAPACITANCE = 0.643 / 6  # INVx1_ASAP7_75t_L input pin at TT, fF


def fail(message):
    sys.exit(f"decap_capacitance: {message}")


# CELL NETLISTS

def read_cells(flavour, names):
    text = (PDK / f"netlist/asap7sc7p5t_28_{flavour}.sp").read_text()
    text = re.sub(r"\n\+", " ", text)
    text = re.sub(r"[ \t]\$.*", "", text)
    blocks = {}
    for match in re.finditer(r"^\.subckt (\S+).*?^\.ends", text, re.M | re.S):
        blocks[match.group(1)] = match.group(0)

    cells = {}
    for name in names:
        if name not in blocks:
            fail(f"{name} not found in the {flavour} netlist")
        parts = [body for key, body in blocks.items() if key.startswith(f"PM_{name}%")]
        parts.append(blocks[name])
        netlist = "\n".join(parts)

        # OSDI devices must be named N..., and BSIM-CMG rejects W because nfin sets the width.
        netlist = re.sub(r"^M(\S+)(.*?) W=\S+", r"NM\1\2", netlist, flags=re.M)
        if re.search(r"^M", netlist, re.M):
            fail(f"{name} has a device line that could not be converted")
        fins = sum(int(count) for count in re.findall(r"nfin=(\d+)", netlist))
        cells[name] = (netlist, fins)
    return cells


def read_sizes(flavour):
    text = (LEF_DIR / f"asap7sc7p5t_28_{flavour}_1x_220121a.lef").read_text()
    sizes = re.findall(r"^MACRO (\S+)\s.*?SIZE ([\d.]+) BY ([\d.]+)", text, re.M | re.S)
    return {name: (float(width), float(height)) for name, width, height in sizes}


# SIMULATION

def simulate(folder, cell, netlist, corner, supply, temperature):
    (folder / f"{cell}.sp").write_text(netlist + "\n")
    deck = folder / f"{cell}_{corner}.cir"
    deck.write_text(f"""{cell} supply capacitance at {corner}
.include {PDK}/models/ngspice/7nm_{corner}.pm
.include {cell}.sp
.temp {temperature}
.option klu
vdd vdd 0 dc {supply} ac 1
vss vss 0 dc 0
xcell vss vdd {cell}
.control
op
print all
ac dec 1 {FREQUENCIES[0]:g} {FREQUENCIES[-1]:g}
print frequency i(vdd)
.endc
.end
""")
    # KLU is selected because the default sparse solver fails to find the SS operating
    # point of DECAPx2 and then hangs in its transient fallback.
    try:
        run = subprocess.run(["ngspice", "-b", deck.name], cwd=folder, capture_output=True,
                             text=True, timeout=300)
    except subprocess.TimeoutExpired:
        fail(f"ngspice timed out on {deck.name}")
    except OSError as error:
        fail(f"ngspice could not be started: {error}")
    log = run.stdout
    if run.returncode != 0 or re.search(r"Error|Transient op|\bnan\b", log + run.stderr):
        fail(f"ngspice failed on {deck.name}:\n{(log + run.stderr)[-2000:]}")

    # Operating point
    nodes = {name: float(value) for name, value in re.findall(r"^(\S+) = ([-+.\deE]+)$", log, re.M)}
    if "vss#branch" not in nodes:
        fail(f"no VSS current in the output of {deck.name}")

    # Fail on an internal node away from both rails, because the cross-coupled devices
    # can also settle in a half-on state that gives no valid result.
    internal = [value for name, value in nodes.items() if name.startswith("xcell.")]
    if not internal or any(min(abs(value), abs(value - supply)) > RAIL_TOLERANCE for value in internal):
        fail(f"{deck.name} has no internal node voltages or one away from both rails")

    # Leakage is read at the VSS source. Currents at the terminals sitting at the supply
    # voltage carry rounding errors of a few pA, which is as large as the leakage itself.
    leakage = nodes["vss#branch"]
    if leakage <= 0:
        fail(f"non-positive leakage in {deck.name}")

    # Small-signal capacitance
    rows = re.findall(r"^\d+\s+(\S+)\s+(\S+),\s+(\S+)\s*$", log, re.M)
    if len(rows) != len(FREQUENCIES):
        fail(f"expected {len(FREQUENCIES)} AC points in the output of {deck.name}")
    capacitances = []
    for (frequency, _, imaginary), expected in zip(rows, FREQUENCIES):
        if abs(float(frequency) / expected - 1) > 1e-6:
            fail(f"unexpected AC frequency {frequency} in {deck.name}")
        capacitance = -float(imaginary) / (2 * pi * expected)
        if capacitance <= 0:
            fail(f"non-positive capacitance in {deck.name}")
        capacitances.append(capacitance)
    return capacitances, leakage


# TABLE

def main():
    tcl_file = None
    if len(sys.argv) == 3 and sys.argv[1] == "--tcl":
        tcl_file = Path(sys.argv[2])
    elif len(sys.argv) != 1:
        fail("usage: decap_capacitance.py [--tcl FILE]")
    typical = {}
    print(f"{'cell':<22}{'width um':>9}{'fins':>6}{'C TT fF':>9}{'C SS fF':>9}"
          f"{'leak TT nA':>12}{'leak SS nA':>12}{'fF/um2 TT':>11}{'fF/um2 SS':>11}")
    spread = 0.0
    fin_capacitance = {}

    with tempfile.TemporaryDirectory(prefix="decap_") as folder_name:
        folder = Path(folder_name)
        (folder / ".spiceinit").write_text(f"osdi {PDK}/models/osdi/bsimcmg.osdi\n")

        for flavour in FLAVOURS:
            names = [f"{size}_ASAP7_75t_{flavour}" for size in SIZES]
            cells = read_cells(flavour, names)
            sizes = read_sizes(flavour)
            fin_capacitance[flavour] = []

            for name in names:
                if name not in sizes:
                    fail(f"{name} not found in the {flavour} LEF")
                width, height = sizes[name]
                netlist, fins = cells[name]
                results = {}
                for corner, supply, temperature in CORNERS:
                    capacitances, leakage = simulate(folder, name, netlist, corner, supply, temperature)
                    spread = max(spread, abs(capacitances[-1] / capacitances[0] - 1))
                    results[corner] = (capacitances[0] * 1e15, leakage * 1e9)
                fin_capacitance[flavour].append(results["TT"][0] / fins)
                typical[name] = results["TT"][0]

                area = width * height
                print(f"{name:<22}{width:>9.3f}{fins:>6d}"
                      f"{results['TT'][0]:>9.3f}{results['SS'][0]:>9.3f}"
                      f"{results['TT'][1]:>12.5f}{results['SS'][1]:>12.5f}"
                      f"{results['TT'][0] / area:>11.2f}{results['SS'][0] / area:>11.2f}")

    print(f"\nC at {FREQUENCIES[0] / 1e6:g} MHz; at {FREQUENCIES[-1] / 1e6:g} MHz it differs by at most {spread * 100:.2f}%")
    for flavour, values in fin_capacitance.items():
        print(f"{flavour} fF per fin at TT: {min(values):.4f} to {max(values):.4f}"
              f" (Liberty INVx1_ASAP7_75t_L input: {LIBERTY_FIN_CAPACITANCE:.4f})")

    # The flow's decap report takes the TT figures, the corner of the power check.
    if tcl_file:
        lines = ["# Generated by flow/decap_capacitance.py --tcl: each decap cell's capacitance",
                 "# between VDD and VSS in fF at TT, 0.70 V and 25 C, from ngspice on the kit's",
                 "# cell netlists and models.",
                 "set decap_capacitance {"]
        lines += [f"  {name} {value:.3f}" for name, value in typical.items()]
        lines += ["}"]
        tcl_file.write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
