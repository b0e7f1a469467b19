# ============================================================================
# compare_lef.py    abstract of one release against another
# ============================================================================

import re
import sys


# Outline, pins with their shapes, and the remaining lines of one macro
def read_macro(path):
    text = open(path).read()
    macro = re.search(r'^MACRO\s+(\S+)(.*?)^END\s+\1', text, re.M | re.S)
    if not macro:
        sys.exit(f'{path}: no MACRO')
    body = macro.group(2)
    pins = {}
    for name, pin_body in re.findall(r'^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$', body, re.M | re.S):
        pins[name] = [' '.join(line.split()) for line in pin_body.strip().splitlines()]
    rest = re.sub(r'^\s*PIN\s+(\S+).*?^\s*END\s+\1\s*$', '', body, flags=re.M | re.S)
    lines = [' '.join(line.split()) for line in rest.strip().splitlines() if line.strip()]
    outline = [line for line in lines if line.split()[0] in ('ORIGIN', 'SIZE', 'CLASS', 'SYMMETRY', 'SITE', 'FOREIGN')]
    other = [line for line in lines if line not in outline]
    return outline, pins, other


def main():
    before_path, after_path = sys.argv[1:3]
    before_outline, before_pins, before_other = read_macro(before_path)
    after_outline, after_pins, after_other = read_macro(after_path)
    failures = []

    if before_outline != after_outline:
        failures.append(f'outline differs: {before_outline} against {after_outline}')
    for name in sorted(set(before_pins) | set(after_pins)):
        if name not in after_pins:
            failures.append(f'pin {name} is missing')
        elif name not in before_pins:
            failures.append(f'pin {name} is new')
        elif before_pins[name] != after_pins[name]:
            failures.append(f'pin {name} differs')
    print(f'lef comparison: {len(before_pins)} and {len(after_pins)} pins, '
          f'{len(before_other)} and {len(after_other)} lines of obstructions and properties')

    removed = [line for line in before_other if line not in after_other]
    added = [line for line in after_other if line not in before_other]
    for line in removed[:20]:
        print(f'  only in {before_path}: {line}')
    for line in added[:20]:
        print(f'  only in {after_path}: {line}')
    print(f'other lines: {len(removed)} only in the first, {len(added)} only in the second')

    for failure in failures[:20]:
        print(f'FAIL  {failure}')
    if failures:
        print(f'lef comparison: FAIL, {len(failures)} differences in outline and pins')
        sys.exit(1)
    print('lef comparison: pass, outline and every pin identical')


if __name__ == '__main__':
    main()
