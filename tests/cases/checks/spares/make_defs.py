#!/usr/bin/env python3
import sys
from pathlib import Path

MIX = [("sdfrbp_1", 18.24), ("xor2_1", 3.84), ("mux2_1", 4.8), ("inv_1", 1.44), ("inv_4", 2.88),
       ("buf_1", 1.92), ("buf_4", 3.84), ("tielo", 1.92), ("dfrbp_1", 13.92), ("nand2_1", 1.92),
       ("nor2_1", 1.92), ("and2_1", 2.4), ("or2_1", 2.4), ("a21oi_1", 2.4), ("o21ai_1", 2.4)]
INPUTS = {"sdfrbp_1": ["D", "SCD", "SCE", "CLK", "RESET_B"], "xor2_1": ["A", "B"], "mux2_1": ["A0", "A1", "S"],
          "inv_1": ["A"], "inv_4": ["A"], "buf_1": ["A"], "buf_4": ["A"], "tielo": [],
          "dfrbp_1": ["D", "CLK", "RESET_B"], "nand2_1": ["A", "B"], "nor2_1": ["A", "B"], "and2_1": ["A", "B"],
          "or2_1": ["A", "B"], "a21oi_1": ["A1", "A2", "B1"], "o21ai_1": ["A1", "A2", "B1"]}
LOGIC = 600


def write(path, drop=(), logic_net=False, output_load=False, floating=False, blockage=False, spares=True):
    components = []
    x = 10.08
    if spares:
        for cell, width in MIX:
            if cell not in drop:
                components.append("- spare_00_%s sg13g2_%s + FIXED ( %d 3780 ) N ;" % (cell, cell, round(x * 1000)))
            x += width
    for index in range(LOGIC):
        components.append("- u_logic_%d sg13g2_inv_1 + PLACED ( %d %d ) N ;" % (
            index, 10080 + 1440 * (index % 100), 7560 + 3780 * (index // 100)))
    tie_pins = ["( spare_00_tielo L_LO )"]
    nets = []
    for cell, _ in MIX:
        if not spares or cell in drop or cell == "tielo":
            continue
        for pin in INPUTS[cell]:
            if logic_net and cell == "nand2_1" and pin == "B":
                nets.append("- logic_a ( u_logic_0 Y ) ( spare_00_nand2_1 B ) + USE SIGNAL ;")
            elif floating and cell == "mux2_1" and pin == "S":
                continue
            else:
                tie_pins.append("( spare_00_%s %s )" % (cell, pin))
    if spares:
        nets.append("- spare_00_tie %s + USE SIGNAL ;" % " ".join(tie_pins))
    if output_load:
        nets.append("- spare_out ( spare_00_inv_4 Y ) ( u_logic_1 A ) + USE SIGNAL ;")
    blockages = ""
    if blockage:
        blockages = "BLOCKAGES 1 ;\n- PLACEMENT RECT ( 20000 3780 ) ( 30000 7560 ) ;\nEND BLOCKAGES\n"
    rows = "\n".join("ROW ROW_%d CoreSite 0 %d %s DO 350 BY 1 STEP 480 0 ;" % (
        row, 3780 * row, "N" if row % 2 == 0 else "FS") for row in range(1, 9))
    text = """VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 170000 40000 ) ;
%s
COMPONENTS %d ;
%s
END COMPONENTS
%sSPECIALNETS 2 ;
- VDD ( * VDD ) + USE POWER ;
- VSS ( * VSS ) + USE GROUND ;
END SPECIALNETS
NETS %d ;
%s
END NETS
END DESIGN
""" % (rows, len(components), "\n".join(components), blockages, len(nets), "\n".join(nets))
    path.write_text(text)


def main():
    out = Path(sys.argv[1])
    out.mkdir(parents=True, exist_ok=True)
    write(out / "good.def")
    write(out / "logic_net.def", logic_net=True)
    write(out / "output_load.def", output_load=True)
    write(out / "floating.def", floating=True)
    write(out / "mix.def", drop=("mux2_1",))
    write(out / "blockage.def", blockage=True)
    write(out / "none.def", spares=False)


if __name__ == "__main__":
    main()
