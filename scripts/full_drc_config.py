"""Write a copy of a sign-off configuration that runs the kit's extra DRC rules.

usage: full_drc_config.py CONFIG OUT

The copy keeps the configuration's file name, so that sign-off gives it the
same design name and the same pending rows, and differs only in
[decks] extra_rules = true. The output is generated and not committed.
"""
import re
import sys
import tomllib

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
if re.search(r'^extra_rules\s*=\s*false\s*$', text, re.M):
    text = re.sub(r'^extra_rules\s*=\s*false\s*$', 'extra_rules = true', text, flags=re.M)
elif re.search(r'^\[decks\]', text, re.M):
    sys.exit(f'full DRC: {source} has a [decks] table without extra_rules = false; add the key by hand')
else:
    text += '\n# written by scripts/full_drc_config.py: the kit\'s extra DRC rules\n[decks]\nextra_rules = true\n'
if tomllib.loads(text).get('decks', {}).get('extra_rules') is not True:
    sys.exit(f'full DRC: the copy of {source} does not set extra_rules = true')
open(target, 'w').write(text)
