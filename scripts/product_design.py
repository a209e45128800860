#!/usr/bin/env python3
"""Design description of a product's source copy: design.json with every
RTL, model and bench file, the bench's include folder and the layout
settings taken from the copy. Usage: product_design.py DESIGN FOLDER PRODUCT"""
import json
import sys

design_path, folder, product = sys.argv[1], sys.argv[2].rstrip('/'), sys.argv[3]
design = json.load(open(design_path))


def moved(path):
    if path == 'tb' or path.split('/')[0] in ('rtl', 'model', 'tb'):
        return folder + '/' + path
    return path


design['files'] = [moved(path) for path in design['files']]
design['model'] = [moved(path) for path in design['model']]
design['bench']['files'] = [moved(path) for path in design['bench']['files']]
design['bench']['inc'] = [moved(path) for path in design['bench']['inc']]
design['flow']['config'] = 'flow/%s/settings.tcl' % product
json.dump(design, sys.stdout, indent=2)
print()
