#!/usr/bin/env python3
"""Content stamps of the layout stages.

A stage of the layout (routed, closed, eco) takes hours, and a new checkout gives every file a new date, so the
Makefile decides by content whether a stage in build/ still stands. The stamp of a stage is a SHA-256 over the
contents of its input files, the tools and kit files that the flow reads, the make settings that change the result
(given as NAME=VALUE), and the stamp of the stage before it. 'write' records it in build/stamps/STAGE.json after the
stage has run; 'check' exits 0 only when the recorded stamp equals the one computed now and the stage's outputs exist,
and prints the first inputs that differ otherwise.

    stage_stamp.py check STAGE [NAME=VALUE ...]
    stage_stamp.py write STAGE [NAME=VALUE ...]
"""
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), '..'))
STAMPS = os.path.join(ROOT, 'build', 'stamps')
FLOW_HOME = os.environ.get('FLOW_HOME', '/opt/orfs/flow')
PDK_ROOT = os.environ.get('PDK_ROOT', '/opt/pdk')
RESULTS = 'build/flow/results/ihp-sg13g2/drawknife_kf'

# The pending list is no input of the repair stages: flow/repair_met.py judges the items' own status and passes over
# the rows that sign-off asks to remove, so the loop takes the same steps whatever the list holds.
# Scripts of the post-route repair loop and of the hand-off views, which the routed stage does not read.
LOOP_FILES = ['flow/close_loop.sh', 'flow/eco_repair.tcl', 'flow/eco_resume.tcl', 'flow/eco_route_finish.tcl',
              'flow/repair_met.py', 'flow/clock_skew_routed.tcl']
NOT_ROUTED = LOOP_FILES + ['flow/flow.mk', 'flow/views.mk', 'flow/write_views.tcl', 'flow/write_timing_view.tcl']

STAGES = {
    'routed': {
        'before': None,
        'files': ['rtl', 'constraints', 'design.json', 'flow'],
        'skip': NOT_ROUTED,
        'kit': [FLOW_HOME + '/Makefile', FLOW_HOME + '/scripts', FLOW_HOME + '/util',
                FLOW_HOME + '/platforms/ihp-sg13g2', PDK_ROOT + '/ihp-sg13g2/libs.ref/sg13g2_sram'],
        'tools': ['openroad', 'yosys', 'yosys-abc'],
        'outputs': [RESULTS + '/base/6_final.odb', RESULTS + '/base/1_2_yosys.v', RESULTS + '/base/5_route.sdc',
                    RESULTS + '/base/6_final.sdc'],
    },
    'closed': {
        'before': 'routed',
        'files': LOOP_FILES + ['signoff/drawknife_kf.toml', 'signoff/drawknife_kf.limits.toml'],
        'skip': [],
        'kit': [],
        'tools': ['signoff', 'klayout', 'openroad'],
        'outputs': [RESULTS + '/closed/6_final.odb', RESULTS + '/closed/6_final.gds', RESULTS + '/closed/1_2_yosys.v'],
    },
    'eco': {
        'before': 'closed',
        'files': LOOP_FILES + ['eco', 'signoff/drawknife_kf_eco.toml', 'signoff/drawknife_kf.limits.toml',
                               'scripts/check_banned_cells.tcl'],
        'skip': [],
        'kit': [os.path.join(ROOT, 'build', 'kit')],
        'tools': ['signoff', 'klayout', 'openroad'],
        'outputs': [RESULTS + '/eco/6_final.odb', RESULTS + '/eco/6_final.gds', RESULTS + '/eco/1_2_yosys.v'],
    },
}


def file_hash(path):
    digest = hashlib.sha256()
    with open(path, 'rb') as handle:
        for block in iter(lambda: handle.read(1 << 20), b''):
            digest.update(block)
    return digest.hexdigest()


def walk(path, skip=()):
    """Every file under path (or path itself), sorted, without caches."""
    if os.path.isfile(path):
        return [path]
    if not os.path.isdir(path):
        raise SystemExit(f'stage_stamp: input {path} not found')
    found = []
    for folder, dirs, files in os.walk(path):
        dirs[:] = sorted(d for d in dirs if d not in ('__pycache__', '.git'))
        for name in sorted(files):
            if not name.endswith('.pyc'):
                found.append(os.path.join(folder, name))
    return [f for f in found if os.path.relpath(f, ROOT) not in skip]


def tool_identity(name):
    """The executable's content; for a short launcher script, also each absolute file it names (the binary)."""
    path = shutil.which(name)
    if path is None:
        raise SystemExit(f'stage_stamp: tool {name} not found')
    path = os.path.realpath(path)
    parts = [file_hash(path)]
    if os.path.getsize(path) < 4096:
        with open(path, 'rb') as handle:
            text = handle.read().decode('latin-1')
        for word in re.findall(r'/[\w./+-]+', text):
            if os.path.isfile(word) and os.path.realpath(word) != path:
                parts.append(file_hash(os.path.realpath(word)))
    return '+'.join(parts)


def compute(stage, settings):
    spec = STAGES[stage]
    entries = {}
    for item in spec['files']:
        for path in walk(os.path.join(ROOT, item), spec['skip']):
            entries['project:' + os.path.relpath(path, ROOT)] = file_hash(path)
    for item in spec['kit']:
        for path in walk(item):
            inside = os.path.relpath(path, ROOT)
            entries['kit:' + (path if inside.startswith('..') else inside)] = file_hash(path)
    for tool in spec['tools']:
        entries['tool:' + tool] = tool_identity(tool)
    for setting in settings:
        name, _, value = setting.partition('=')
        entries['setting:' + name] = value
    if spec['before']:
        before = read(spec['before'])
        if before is None:
            entries['stage:' + spec['before']] = 'missing'
        else:
            entries['stage:' + spec['before']] = before['stamp']
    stamp = hashlib.sha256(json.dumps(entries, sort_keys=True).encode()).hexdigest()
    return stamp, entries


def read(stage):
    path = os.path.join(STAMPS, stage + '.json')
    if not os.path.exists(path):
        return None
    with open(path) as handle:
        return json.load(handle)


def main(argv):
    if len(argv) < 3 or argv[1] not in ('check', 'write') or argv[2] not in STAGES:
        print(__doc__)
        return 2
    action, stage, settings = argv[1], argv[2], argv[3:]
    stamp, entries = compute(stage, settings)
    if action == 'write':
        missing = [p for p in STAGES[stage]['outputs'] if not os.path.exists(os.path.join(ROOT, p))]
        if missing:
            print(f'stage_stamp: {stage} has no {missing[0]}; no stamp written')
            return 1
        os.makedirs(STAMPS, exist_ok=True)
        with open(os.path.join(STAMPS, stage + '.json'), 'w') as handle:
            json.dump({'stage': stage, 'stamp': stamp, 'entries': entries}, handle, indent=1, sort_keys=True)
        print(f'stage_stamp: {stage} stamped {stamp[:16]} over {len(entries)} inputs')
        return 0
    recorded = read(stage)
    if recorded is None:
        print(f'stage_stamp: {stage} has no stamp; it runs')
        return 1
    missing = [p for p in STAGES[stage]['outputs'] if not os.path.exists(os.path.join(ROOT, p))]
    if missing:
        print(f'stage_stamp: {stage} lacks {missing[0]}; it runs')
        return 1
    if recorded['stamp'] != stamp:
        old = recorded['entries']
        changed = sorted(k for k in set(old) | set(entries) if old.get(k) != entries.get(k))
        print(f'stage_stamp: {stage} inputs changed ({len(changed)}: {", ".join(changed[:5])}); it runs')
        return 1
    print(f'stage_stamp: {stage} stands, its {len(entries)} inputs unchanged ({stamp[:16]})')
    return 0


if __name__ == '__main__':
    sys.exit(main(sys.argv))
