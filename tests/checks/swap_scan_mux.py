#!/usr/bin/env python3
# Liberty copy with one scan cell's mux reversed

import re
import sys

source, target, cell = sys.argv[1:4]
with open(source, encoding='utf-8') as handle:
    text = handle.read()

# Swap D and SCD in the first next_state after the cell's header, so that scan enable 1 selects D
header = re.search(r'cell\s*\(\s*"?' + re.escape(cell) + r'"?\s*\)', text)
found = re.compile(r'next_state\s*:\s*"([^"]*)"').search(text, header.end()) if header else None
if not found or 'SCD' not in found.group(1):
    print(f'swap_scan_mux: no scan mux of {cell} in {source}')
    sys.exit(2)
swapped = re.sub(r'\b(SCD|D)\b', lambda m: 'D' if m.group(1) == 'SCD' else 'SCD', found.group(1))
text = text[:found.start(1)] + swapped + text[found.end(1):]
with open(target, 'w', encoding='utf-8') as handle:
    handle.write(text)
print(f'swap_scan_mux: wrote {target}, where {cell} computes "{swapped}"')
