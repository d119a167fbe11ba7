import argparse
import json

import odb

parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument("out")
arguments = parser.parse_args()

database = odb.read_db(odb.dbDatabase.create(), arguments.database)
block = database.getChip().getBlock()
die = block.getDieArea()
pins = {}
for term in block.getBTerms():
    pins[term.getName()] = {
        "direction": term.getIoType(),
        "use": term.getSigType(),
        "boxes": [[box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()]
                  for pin in term.getBPins() for box in pin.getBoxes()],
    }
with open(arguments.out, "w") as out:
    json.dump({"database": arguments.database, "units": block.getDbUnitsPerMicron(),
               "die": [die.xMin(), die.yMin(), die.xMax(), die.yMax()], "pins": pins}, out, indent=1)
print(f"PINS {len(pins)} ports of {arguments.database}")
