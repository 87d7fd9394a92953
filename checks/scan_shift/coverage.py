import argparse
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("db")
parser.add_argument("chains", help="chain file traced from the same database")
parser.add_argument("--reference", help="chain file of an earlier database, to count the flops that it lacks")
args = parser.parse_args(sys.argv[sys.argv.index("--") + 1:] if "--" in sys.argv else sys.argv[1:])


def chain_members(path):
    members = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:3] != ["chain", "position", "instance"]:
            sys.exit(f"SCAN COVERAGE FAIL: {path} has no chain file header")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 3 or not fields[0].isdigit():
                sys.exit(f"SCAN COVERAGE FAIL: {path} line {number} cannot be read")
            if fields[2] in members:
                sys.exit(f"SCAN COVERAGE FAIL: {fields[2]} stands twice in {path}")
            members[fields[2]] = int(fields[0])
    return members


database = odb.dbDatabase.create()
if odb.read_db(database, args.db) is None:
    sys.exit(f"SCAN COVERAGE FAIL: cannot read {args.db}")
block = database.getChip().getBlock()

# SCAN FLOPS OF THE DATABASE
flops = sorted(inst.getName() for inst in block.getInsts() if inst.findITerm("SCD") is not None)
members = chain_members(args.chains)
print(f"scan coverage: {len(flops)} scan flops in {args.db}, {len(members)} in {args.chains}")

outside = [name for name in flops if name not in members]
unknown = sorted(set(members) - set(flops))
for name in outside[:10]:
    print(f"FAIL: {name} is in no chain")
for name in unknown[:10]:
    print(f"FAIL: {name} is in a chain but not a scan flop of the database")

# Only counted, since the flops that an ECO adds are named by the ECO.
if args.reference:
    reference = chain_members(args.reference)
    added = [name for name in flops if name not in reference]
    print(f"scan coverage: {len(added)} scan flops not in {args.reference}")
    for name in added[:20]:
        print(f"  new: {name} in chain {members.get(name, 'none')}")

if outside or unknown:
    print(f"SCAN COVERAGE FAIL: {len(outside)} of {len(flops)} scan flops in no chain, "
          f"{len(unknown)} chain entries not in the database")
    sys.exit(1)
print("SCAN COVERAGE PASS: every scan flop is in a traced chain")
