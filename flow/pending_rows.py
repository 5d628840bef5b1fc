#!/usr/bin/env python3
import argparse
import fnmatch

parser = argparse.ArgumentParser(description="count the rows of a pending list that stand under one configuration")
parser.add_argument("name", help="the configuration's name, as the file's name without .toml")
parser.add_argument("pending", help="the pending list")
arguments = parser.parse_args()

count = 0
with open(arguments.pending) as rows:
    for line in rows:
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        key = line.split()[0]

        # rows without a colon are the project's own checks
        if ":" not in key:
            continue

        # a file's name also covers its variants (NAME-VARIANT)
        pattern = key.split(":")[0]
        if fnmatch.fnmatchcase(arguments.name, pattern) or arguments.name.startswith(pattern + "-"):
            count += 1

print(count)
