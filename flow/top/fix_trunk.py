# Trunk wires held fixed

import collections
import os
import sys

import odb

from trunk_wire import (RULE_NAME, WireError, describe, guard_items, item_key, net_statements, read_items,
                        trunk_nets, write_items)


def fail(message):
    print(f"fix trunk: {message}")
    sys.exit(1)


def need(*names):
    for name in names:
        if name not in os.environ:
            fail(f"{name} is not set")
    return [os.environ[name] for name in names]


def read_block(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    rule = block.findNonDefaultRule(RULE_NAME)
    if rule is None:
        fail(f"no rule {RULE_NAME} in {path}")
    nets = trunk_nets(block)
    if not nets:
        fail(f"no net with the rule {RULE_NAME} in {path}")
    return db, block, rule, nets


def items_of(names, def_file, tech, rule):
    texts = net_statements(def_file, set(names))
    result = {}
    for name in names:
        if name not in texts:
            fail(f"net {name} is not in {def_file}")
        try:
            result[name] = read_items(name, texts[name], tech, rule)
        except WireError as error:
            fail(str(error))
    return result


# Write each trunk net's wire again from the route's DEF with the wire type FIXED, so that
# the ECO's detailed routing works round the trunk and never rips it up, and with a guard
# rectangle over each wide segment, so that the router holds other nets to the wide wire's
# spacing (trunk_wire.guard_items gives the reason). The wire in the database must still be
# the route's, which its length shows; the length is taken before the guards, which count in it.
def fix():
    in_odb, out_odb, def_file = need("IN_ODB", "OUT_ODB", "DEF_FILE")
    db, block, rule, nets = read_block(in_odb)
    routes = items_of([net.getName() for net in nets], def_file, db.getTech(), rule)
    total = 0
    for net in nets:
        name = net.getName()
        if net.getWire() is None:
            fail(f"net {name} has no wire in {in_odb}")
        before = net.getWire().getLength()
        write_items(net, routes[name], "FIXED")
        after = net.getWire().getLength()
        if after != before:
            fail(f"net {name}: {before} DBU of wire in {in_odb}, {after} DBU written from {def_file}")
        guards = guarded(routes[name])
        write_items(net, routes[name] + guards, "FIXED")
        total += len(guards)
        print(f"fix trunk: {name} fixed, {len(routes[name])} segments, vias and rectangles, {after} DBU, "
              f"{len(guards)} guards")
    odb.write_db(db, out_odb)
    print(f"fix trunk: {len(nets)} trunk nets fixed, {total} guards")


def guarded(items):
    try:
        return guard_items(items)
    except WireError as error:
        fail(str(error))


# Take the guards off again after the rounds and write the database and its DEF, so that
# extraction and GDS read each wide segment once. The trunk must be the route's with its
# guards, which its length shows.
def restore():
    in_odb, out_odb, def_file, out_def = need("IN_ODB", "OUT_ODB", "DEF_FILE", "OUT_DEF")
    db, block, rule, nets = read_block(in_odb)
    routes = items_of([net.getName() for net in nets], def_file, db.getTech(), rule)
    for net in nets:
        name = net.getName()
        if net.getWire() is None:
            fail(f"net {name} has no wire in {in_odb}")
        before = net.getWire().getLength()
        write_items(net, routes[name] + guarded(routes[name]), "FIXED")
        if net.getWire().getLength() != before:
            fail(f"net {name}: {before} DBU of wire in {in_odb}, {net.getWire().getLength()} DBU "
                 f"in the route's wire with its guards")
        write_items(net, routes[name], "FIXED")
        print(f"fix trunk: {name} restored, {len(routes[name])} segments, vias and rectangles, "
              f"{net.getWire().getLength()} DBU")
    odb.write_db(db, out_odb)
    odb.write_def(block, out_def)
    print(f"fix trunk: {len(nets)} trunk nets restored without guards")


# Compare every trunk net's segments, vias and rectangles in the rounds' DEF with the
# route's and the guards that fix added.
def check():
    in_odb, def_file, eco_def, report = need("IN_ODB", "DEF_FILE", "ECO_DEF", "REPORT")
    db, block, rule, nets = read_block(in_odb)
    dbu = block.getDbUnitsPerMicron()
    names = [net.getName() for net in nets]
    routes = items_of(names, def_file, db.getTech(), rule)
    routes = {name: items + guarded(items) for name, items in routes.items()}
    ecos = items_of(names, eco_def, db.getTech(), rule)
    lines = []
    changed = 0
    for name in names:
        route = collections.Counter(item_key(item) for item in routes[name])
        eco = collections.Counter(item_key(item) for item in ecos[name])
        lost = list((route - eco).elements())
        added = list((eco - route).elements())
        if not lost and not added:
            lines.append(f"{name}: {sum(route.values())} items as routed, with the guards")
            continue
        changed += 1
        lines.append(f"{name}: {len(lost)} items lost, {len(added)} added")
        lines += [f"  lost {describe(key, dbu)}" for key in lost[:10]]
        lines += [f"  added {describe(key, dbu)}" for key in added[:10]]
    verdict = "FAIL" if changed else "PASS"
    lines.append(f"fix trunk: check {verdict}, {changed} of {len(names)} trunk nets differ from {def_file}, with the guards, in {eco_def}")
    with open(report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if changed:
        sys.exit(1)


MODES = {"fix": fix, "check": check, "restore": restore}
if len(sys.argv) != 2 or sys.argv[1] not in MODES:
    fail("usage: fix_trunk.py fix|check|restore")
MODES[sys.argv[1]]()
