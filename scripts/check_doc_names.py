#!/usr/bin/env python3
"""Files named in the documents against the files that git tracks.

Two kinds of name are checked:

- the target of every image or figure directive, taken from the document's
  own folder as a reader's renderer takes it, must be a tracked file;
- every name whose first folder is a tracked top-level folder (rtl/,
  runs/, signoff/ and so on) must match a tracked file or folder, with *
  and ? expanded as globs.

Build outputs lie under build/, which git does not track, or are named by
file name alone, so neither kind reaches them. A file that is absent by
design is written with the role ``:absent:``, and must then be untracked.

    check_doc_names.py README.rst doc/*.rst
"""

import argparse
import fnmatch
import re
import subprocess
from pathlib import PurePosixPath

from timing_figures import run_script

IMAGE = re.compile(r"^\s*\.\.\s+(image|figure)::\s*(\S+)\s*$")
ABSENT = re.compile(r":absent:`([^`]+)`")
NAME_CHARACTERS = r"[\w.*?/\[\]-]"


class CheckError(Exception):
    pass


def tracked_files():
    try:
        result = subprocess.run(["git", "ls-files", "-z"], capture_output=True, text=True, check=True)
    except (OSError, subprocess.CalledProcessError) as error:
        raise CheckError(f"cannot list the tracked files: {error}") from None
    files = [name for name in result.stdout.split("\0") if name]
    if not files:
        raise CheckError("git tracks no file here")
    return files


def matches(name, files):
    """Tracked files that a name stands for: the file, a folder's files, or a glob's."""
    name = name.rstrip("/")
    if any(character in name for character in "*?["):
        return [path for path in files if fnmatch.fnmatchcase(path, name)]
    return [path for path in files if path == name or path.startswith(name + "/")]


def check(documents, files):
    folders = sorted({path.split("/")[0] for path in files if "/" in path})
    under_folder = re.compile(r"(?<![\w./-])((?:%s)/%s*[\w*?\]])" % ("|".join(map(re.escape, folders)),
                                                                   NAME_CHARACTERS))
    findings = []
    counts = {"image": 0, "name": 0, "absent": 0}
    for document in documents:
        try:
            with open(document) as handle:
                lines = handle.read().splitlines()
        except OSError as error:
            raise CheckError(f"cannot read {document}: {error}") from None
        base = PurePosixPath(document).parent
        for number, line in enumerate(lines, 1):
            where = f"{document}:{number}"
            image = IMAGE.match(line)
            if image:
                counts["image"] += 1
                target = str(PurePosixPath(base, image.group(2)))
                if target not in files:
                    findings.append(f"{where}: {image.group(1)} {image.group(2)} is not a tracked file")
                continue
            absent = set()
            for match in ABSENT.finditer(line):
                counts["absent"] += 1
                absent.add(match.group(1))
                if matches(match.group(1), files):
                    findings.append(f"{where}: {match.group(1)} is marked absent but is tracked")
            for match in under_folder.finditer(line):
                name = match.group(1)
                if name in absent:
                    continue
                counts["name"] += 1
                if not matches(name, files):
                    findings.append(f"{where}: {name} names no tracked file")
    return findings, counts


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("documents", nargs="+")
    args = parser.parse_args()

    findings, counts = check(args.documents, tracked_files())
    for finding in findings:
        print(finding)
    print(f"check_doc_names: {len(args.documents)} documents, {counts['image']} images, {counts['name']} names "
          f"under tracked folders, {counts['absent']} marked absent; {len(findings)} not found")
    if findings:
        raise CheckError(f"{len(findings)} names in the documents are not tracked files")
    return 0


if __name__ == "__main__":
    run_script(main, "check_doc_names", CheckError)
