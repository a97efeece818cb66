#!/usr/bin/env python3
"""Rewrite a generic gate netlist so that registers behind its one clock gate load on the
clock through an enable mux. The gate's latch passes its enable while the clock is low, so
the two forms load on the same edges. The model checker takes one clock only."""
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()

gates = list(re.finditer(r'\n\s*ICGx1_ASAP7_75t_L\s+\S+\s*\(([^;]*)\);', text))
if len(gates) != 1:
    sys.exit(f"{source}: {len(gates)} clock gates, expected one")
pins = dict(re.findall(r'\.(\w+)\((.+?)\)', gates[0].group(1)))
if set(pins) != {'CLK', 'ENA', 'SE', 'GCLK'} or pins['SE'] != "1'b0":
    sys.exit(f"{source}: unexpected clock gate pins {pins}")
text = text[:gates[0].start()] + text[gates[0].end():]

register = re.compile(r'(\\\$_DFF_P_\s+\S+\s*\(\s*)\.C\(' + re.escape(pins['GCLK']) +
                      r'\),\s*\.D\((.+?)\),\s*\.Q\((.+?)\)\s*\);')
holds = []


def held(match):
    wire = f'_held_{len(holds)}_'
    holds.append(f'  wire {wire};\n  assign {wire} = {pins["ENA"]} ? {match.group(2)} : {match.group(3)};\n')
    return f'{match.group(1)}.C({pins["CLK"]}),\n    .D({wire}),\n    .Q({match.group(3)})\n  );'


text = register.sub(held, text)
if not holds or pins['GCLK'] + ')' in text:
    sys.exit(f"{source}: registers on {pins['GCLK']} left unconverted")
end = text.rindex('endmodule')
open(target, 'w').write(text[:end] + ''.join(holds) + text[end:])
print(f"{source}: {len(holds)} registers behind the clock gate")
