#!/usr/bin/env python3
"""Runs the ECO's DEF splice on small DEFs: once where it must work, and on
three bad inputs that it must refuse.

usage: def_splice_case.py SCRIPT FOLDER

The good case splices the wiring of net b and one antenna diode into a
patched DEF and checks that every other line is copied unchanged. The bad
cases: a changed net that is still routed in the patched DEF, a changed net
that the routed DEF leaves unrouted, and a routed DEF that adds a component on
no changed net. Exits 0 only if all four come out as they must.
"""
import os
import subprocess
import sys

HEAD = """VERSION 5.8 ;
DESIGN case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
"""


def design(components, nets):
    text = HEAD + f"COMPONENTS {len(components)} ;\n"
    text += "".join(f"    - {name} {master} + PLACED ( {x} 1000 ) N ;\n" for name, master, x in components)
    text += "END COMPONENTS\n"
    text += f"NETS {len(nets)} ;\n" + "".join(nets) + "END NETS\nEND DESIGN\n"
    return text


CELLS = [("u1", "sg13g2_inv_1", 1000), ("u2", "sg13g2_inv_1", 3000), ("u3", "sg13g2_inv_1", 5000)]
DIODE = ("eco_diode_1", "sg13g2_antennanp", 7000)
NET_A = ("    - a ( u1 Y ) ( u2 A ) + USE SIGNAL\n"
         "      + ROUTED Metal2 ( 1200 1500 ) ( 3200 * ) ;\n")
NET_B_OPEN = "    - b ( u2 Y ) ( u3 A ) + USE SIGNAL ;\n"
NET_B_ROUTED = ("    - b ( u2 Y ) ( u3 A ) + USE SIGNAL\n"
                "      + ROUTED Metal3 ( 3200 1500 ) ( 5200 * ) ;\n")
NET_B_DIODE = ("    - b ( u2 Y ) ( u3 A ) ( eco_diode_1 A ) + USE SIGNAL\n"
               "      + ROUTED Metal3 ( 3200 1500 ) ( 7200 * ) ;\n")
NET_A_HELD = "    - a ( u1 Y ) ( u2 A ) + USE SIGNAL ;\n"


def run(script, folder, name, patched, routed, changed):
    paths = {kind: os.path.join(folder, f"{name}_{kind}") for kind in ("patched.def", "routed.def", "changed.txt", "out.def")}
    for kind, text in (("patched.def", patched), ("routed.def", routed), ("changed.txt", changed)):
        with open(paths[kind], "w") as stream:
            stream.write(text)
    result = subprocess.run([sys.executable, script, paths["patched.def"], paths["routed.def"],
                             paths["changed.txt"], paths["out.def"]], capture_output=True, text=True)
    return result, paths["out.def"]


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    script, folder = sys.argv[1:]
    os.makedirs(folder, exist_ok=True)
    failures = 0

    patched = design(CELLS, [NET_A, NET_B_OPEN])
    routed = design(CELLS + [DIODE], [NET_A_HELD, NET_B_DIODE])
    result, out = run(script, folder, "good", patched, routed, "b\n")
    expected = design(CELLS + [DIODE], [NET_A, NET_B_DIODE])
    if result.returncode != 0:
        print(f"good case: the splice failed: {result.stdout}{result.stderr}")
        failures += 1
    elif open(out).read() != expected:
        print("good case: the spliced DEF is not the patched DEF with net b's wiring and the diode")
        failures += 1
    else:
        print("good case: net b's wiring and the diode spliced in, every other line unchanged")

    bad = [
        ("still routed", design(CELLS, [NET_A, NET_B_ROUTED]), design(CELLS, [NET_A_HELD, NET_B_ROUTED]), "b\n",
         "is still routed in the patched DEF"),
        ("left unrouted", design(CELLS, [NET_A, NET_B_OPEN]), design(CELLS, [NET_A_HELD, NET_B_OPEN]), "b\n",
         "is not routed in the routed DEF"),
        ("stray component", design(CELLS, [NET_A, NET_B_OPEN]), design(CELLS + [DIODE], [NET_A_HELD, NET_B_ROUTED]),
         "b\n", "is on no changed net"),
    ]
    for name, patched, routed, changed, message in bad:
        result, _ = run(script, folder, name.replace(" ", "_"), patched, routed, changed)
        said = result.stdout + result.stderr
        if result.returncode != 0 and message in said:
            print(f"bad case '{name}': refused ({said.strip()})")
        else:
            print(f"bad case '{name}': not refused as it must be (status {result.returncode}: {said.strip()})")
            failures += 1
    print(f"def splice cases: {4 - failures} of 4 as they must be")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
