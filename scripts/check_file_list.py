#!/usr/bin/env python3
"""Fail unless the RTL file list names every SystemVerilog file under rtl/ exactly once."""

import os
import sys


def main():
    if len(sys.argv) != 3:
        print('usage: check_file_list.py FILE_LIST RTL_FOLDER')
        return 2
    list_path, rtl_dir = sys.argv[1:3]
    with open(list_path) as handle:
        listed = [line.split('//')[0].strip() for line in handle]
    listed = [path for path in listed if path and not path.startswith('-')]

    present = []
    for folder, _, names in os.walk(rtl_dir):
        present += [os.path.join(folder, name) for name in names if name.endswith(('.sv', '.v', '.svh'))]
    present = [os.path.normpath(path) for path in present if not path.endswith('.svh')]

    status = 0
    for path in listed:
        if not os.path.isfile(path):
            print(f'file list: {path} is listed but missing')
            status = 1
        if listed.count(path) > 1:
            print(f'file list: {path} is listed twice')
            status = 1
    for path in sorted(set(present) - {os.path.normpath(path) for path in listed}):
        print(f'file list: {path} is not in {list_path}')
        status = 1
    if not listed:
        print(f'file list: {list_path} is empty')
        status = 1
    print(f'file list: {len(listed)} files, {"ok" if status == 0 else "FAIL"}')
    return status


if __name__ == '__main__':
    sys.exit(main())
