"""Small slice databases for the floorplan check"""

# Run with: openroad -python -no_splash -exit make_database.py good|bad OUTPUT.odb

import os
import sys

import odb

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
WIDTH, HEIGHT = 207.36, 129.6
LAYOUT = {
    "good": [("vector_ram0", "MY", 0.0), ("vector_ram1", "R0", 38.88), ("vector_ram2", "MY", 55.62),
             ("factor_ram0", "R0", 94.5), ("factor_ram1", "MY", 111.24)],
    "bad": [("vector_ram0", "MY", 0.0), ("vector_ram1", "R0", 38.88), ("vector_ram2", "MY", 55.62),
            ("factor_ram0", "R0", 94.5), ("factor_ram1", "R0", 111.24)],
}


def main():
    kind, output = sys.argv[1], sys.argv[2]
    db = odb.dbDatabase.create()
    odb.read_lef(db, os.path.join(PLATFORM, "lef", "asap7_tech_1x_201209.lef"))
    odb.read_lef(db, os.path.join(PLATFORM, "lef", "asap7sc7p5t_28_R_1x_220121a.lef"))
    odb.read_lef(db, os.path.join(PLATFORM, "lef", "fakeram_256x128.lef"))
    tech = db.getTech()
    dbu = tech.getDbUnitsPerMicron()
    chip = odb.dbChip.create(db, tech)
    block = odb.dbBlock.create(chip, "svd_slice")

    # Outline and rows
    block.setDieArea(odb.Rect(0, 0, int(WIDTH * dbu), int(HEIGHT * dbu)))
    block.setCoreArea(odb.Rect(0, 0, int(WIDTH * dbu), int(HEIGHT * dbu)))
    site = next(site for lib in db.getLibs() for site in lib.getSites() if site.getName() == "asap7sc7p5t")
    sites = int(WIDTH * dbu) // site.getWidth()
    for index in range(int(HEIGHT * dbu) // site.getHeight()):
        orient = "R0" if index % 2 == 0 else "MX"
        odb.dbRow_create(block, f"row_{index}", site, 0, index * site.getHeight(), orient, "HORIZONTAL",
                         sites, site.getWidth())

    # SRAM row along the north edge
    ram = db.findMaster("fakeram_256x128")
    for name, orient, x in LAYOUT[kind]:
        inst = odb.dbInst_create(block, ram, f"u_entry_ram.{name}.u_ram")
        inst.setOrient(orient)
        drop = 10.0 if (kind == "bad" and name == "vector_ram0") else 0.0
        inst.setLocation(int(x * dbu), int((HEIGHT - 84.0 - drop) * dbu))
        inst.setPlacementStatus("FIRM")

    # Two ports, the second on the wrong edge in the bad database
    layer = tech.findLayer("M4")
    for index, name in enumerate(["row_valid", "row_ready"]):
        net = odb.dbNet_create(block, name)
        bterm = odb.dbBTerm_create(net, name)
        bterm.setIoType("INPUT" if name == "row_valid" else "OUTPUT")
        pin = odb.dbBPin_create(bterm)
        x = 0 if (kind == "bad" and index == 1) else int(WIDTH * dbu) - 100
        y = int((20.0 + index) * dbu)
        odb.dbBox_create(pin, layer, x, y, x + 100, y + 24)
        pin.setPlacementStatus("PLACED")

    odb.write_db(db, output)
    print(f"make_database: {kind} slice database in {output}")


main()
