#!/usr/bin/env python3
# ============================================================================
# stamp.py    content stamp of a flow stage's inputs
# ============================================================================
"""Write the hashes of a stage's inputs to a stamp file.

The stamp is rewritten only when its text changes, so make reruns a stage
when the content of an input changes and never for a new date alone.
"""

import argparse
import hashlib
import os
import re
import sys


def hash_file(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def list_words(list_file):
    """Yield the kind and value of each entry of a -f file list."""
    with open(list_file) as handle:
        text = re.sub(r"(//|#).*", "", handle.read())
    words = text.split()
    index = 0
    while index < len(words):
        word = words[index]
        if word.startswith("+incdir+"):
            for folder in filter(None, word[len("+incdir+"):].split("+")):
                yield "folder", folder
        elif word in ("-f", "-F"):
            index += 1
            yield "list", words[index]
        elif word in ("-I", "-v"):
            index += 1
            yield ("folder" if word == "-I" else "file"), words[index]
        elif word.startswith("-I"):
            yield "folder", word[2:]
        elif word.startswith(("+", "-")):
            yield "option", word
        else:
            yield "file", word
        index += 1


def expand_list(list_file, seen):
    """Return every file that a file list names, itself included."""
    files = [list_file]
    for kind, value in list_words(list_file):
        if kind == "list" and value not in seen:
            seen.add(value)
            files += expand_list(value, seen)
        elif kind == "file":
            files.append(value)
        elif kind == "folder" and os.path.isdir(value):
            for root, _, names in sorted(os.walk(value)):
                files += [os.path.join(root, name) for name in sorted(names)]
    return files


def settings_section(path, title):
    """Return the preamble of a settings file and the section under a title.

    Sections begin with a ruled title (a rule, '# Title', a rule).
    """
    with open(path) as handle:
        lines = handle.read().splitlines()
    rule = re.compile(r"^# -{20,}$")
    starts = [index for index in range(len(lines) - 2)
              if rule.match(lines[index]) and rule.match(lines[index + 2])]
    sections = {}
    for number, start in enumerate(starts):
        end = starts[number + 1] if number + 1 < len(starts) else len(lines)
        sections[lines[start + 1][2:].strip()] = lines[start:end]
    if title not in sections:
        sys.exit(f"stamp: {path} has no section {title}")
    preamble = lines[:starts[0]] if starts else lines
    return "\n".join(preamble + sections[title])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stamp", help="stamp file to write")
    parser.add_argument("inputs", nargs="*", help="input files")
    parser.add_argument("--list", action="append", default=[],
                        help="file list whose files are inputs too")
    parser.add_argument("--section", action="append", default=[],
                        help="FILE:TITLE, a section of a settings file")
    parser.add_argument("--var", action="append", default=[],
                        help="NAME=VALUE setting that the stage depends on")
    args = parser.parse_intermixed_args()

    lines = [f"var {setting}" for setting in args.var]
    for section in args.section:
        path, title = section.rsplit(":", 1)
        text = settings_section(path, title).encode()
        lines.append(f"section {hashlib.sha256(text).hexdigest()} {section}")
    files = list(args.inputs)
    for list_file in args.list:
        files += expand_list(list_file, {list_file})
    for path in files:
        if not os.path.isfile(path):
            sys.exit(f"stamp: input {path} does not exist")
        lines.append(f"file {hash_file(path)} {path}")
    text = "\n".join(lines) + "\n"

    old_text = None
    if os.path.exists(args.stamp):
        with open(args.stamp) as handle:
            old_text = handle.read()
    if text != old_text:
        os.makedirs(os.path.dirname(args.stamp) or ".", exist_ok=True)
        with open(args.stamp + ".new", "w") as handle:
            handle.write(text)
        os.replace(args.stamp + ".new", args.stamp)


if __name__ == "__main__":
    main()
