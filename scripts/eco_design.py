#!/usr/bin/env python3
"""Design description of an ECO's patched copy: design.json with every RTL
and model file taken from the copy's folder. Usage: eco_design.py DESIGN FOLDER"""
import json
import sys

design_path, folder = sys.argv[1], sys.argv[2].rstrip('/')
design = json.load(open(design_path))


def moved(path):
    if path.startswith('rtl/') or path.startswith('model/'):
        return folder + '/' + path
    return path


design['files'] = [moved(path) for path in design['files']]
design['model'] = [moved(path) for path in design['model']]
design['bench']['files'] = [moved(path) for path in design['bench']['files']]
json.dump(design, sys.stdout, indent=2)
print()
