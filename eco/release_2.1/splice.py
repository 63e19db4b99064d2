"""Puts the routed wiring of the changed nets into the edited database."""
import os
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import def_wiring

tech = Tech()
design = Design(tech)
design.readDb(os.environ['INPUT'])
block = design.getBlock()
db_tech = block.getDataBase().getTech()

names = open(os.environ['CHANGED']).read().split()
routed = def_wiring.routing_of(open(os.environ['ROUTED_DEF']).read(), names)

for name in names:
    net = block.findNet(name)
    if net is None:
        def_wiring.fail(f'net {name} is not in the database')
    if net.getWire() is not None:
        def_wiring.fail(f'net {name} still has wiring')
    wire = odb.dbWire.create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    for path in routed[name]:
        layer = db_tech.findLayer(path['layer'])
        if layer is None:
            def_wiring.fail(f'no layer {path["layer"]}')
        encoder.newPath(layer, 'ROUTED')
        for item in path['items']:
            if item[0] == 'point':
                if item[3] is None:
                    encoder.addPoint(item[1], item[2])
                else:
                    encoder.addPoint(item[1], item[2], item[3])
            elif item[0] == 'via':
                via = db_tech.findVia(item[1])
                if via is not None:
                    encoder.addTechVia(via)
                else:
                    block_via = block.findVia(item[1])
                    if block_via is None:
                        def_wiring.fail(f'no via {item[1]}')
                    encoder.addVia(block_via)
            elif item[0] == 'rect':
                encoder.addRect(*item[1:])
    encoder.end()
    print(f'ECO: {name} wired, {wire.getLength() / 1000:.1f} um')

odb.write_db(block.getDataBase(), os.environ['OUTPUT'])
