#!/usr/bin/env python3
# ==============================================================================
# doc_check.py : documents build and their references resolve
# ==============================================================================

import argparse
import csv
import glob
import io
import os
import re
import sys

import docutils.core
import docutils.utils

# Document titles as the documents cite them
TITLES = {
    "interface specification": "doc/interface.rst",
    "design specification":    "doc/plan.rst",
    "design review":           "doc/design_review.rst",
    "integration notes":       "doc/integration.rst",
    "release history":         "doc/release_history.rst",
}

FOLDERS = ("runs", "doc", "scripts", "flow", "constraints", "eco", "models",
           "model", "signoff", "tools", "tests", "rtl", "tb")

NUMBER = r"\d+(?:\.\d+)*"
SECTION_REFERENCE = re.compile(
    r"(" + "|".join(TITLES) + r")(?:'s)?,?\s+(?:in\s+its\s+)?sections?\s+("
    + NUMBER + r"(?:(?:,\s*|\s+(?:and|to)\s+)" + NUMBER + r")*)",
    re.IGNORECASE)
SECTION_OF = re.compile(
    r"sections?\s+(" + NUMBER + r"(?:(?:,\s*|\s+(?:and|to)\s+)" + NUMBER
    + r")*)\s+of\s+the\s+(" + "|".join(TITLES) + r")", re.IGNORECASE)
BARE_REFERENCE = re.compile(
    r"\bsections?\s+(" + NUMBER + r"(?:(?:,\s*|\s+(?:and|to)\s+)" + NUMBER + r")*)")

# Bare section numbers of a document point into it; the review's point into
# the design specification, which it reviews.
BARE_TITLE = {
    "doc/interface.rst":       "interface specification",
    "doc/plan.rst":            "design specification",
    "doc/design_review.rst":   "design specification",
    "doc/integration.rst":     "integration notes",
    "doc/release_history.rst": "release history",
}

RELEASE_REFERENCE = re.compile(
    r"Release\s+(\d+\.\d+)\s+sign-off,\s+section\s+(\d+)")
PATH = re.compile(r"(?<![\w/.-])((?:" + "|".join(FOLDERS) + r")/[\w./-]*\w)")
RUN = re.compile(r"\b(?:runs?|r)\s*(r\d\d[a-z]?)\b|\b(r\d\d)\b")
MARKDOWN_LINK = re.compile(r"\]\(([^)\s]+)\)")
IMAGE = re.compile(r"^\.\. (?:image|figure):: (\S+)", re.MULTILINE)


def placeholders(name):
    """A name part in capitals (flow/STAGE.tcl) stands for any name."""
    return re.sub(r"(?<=/)[A-Z][A-Z_]{2,}(?=\.|/|$)", "*", name)


def sections(path):
    """Numbers of the numbered section titles of one reStructuredText file."""
    lines = open(path).read().splitlines()
    numbers = set()
    for index in range(len(lines) - 1):
        title, rule = lines[index], lines[index + 1]
        if re.fullmatch(r"([=\-~^])\1+", rule) and len(rule) >= len(title.rstrip()) > 0:
            match = re.match(r"(" + NUMBER + r")\.?\s", title)
            if match:
                numbers.add(match.group(1))
    return numbers


def release_sections(path):
    """Section numbers under each 'Release X.Y sign-off' title."""
    result, release = {}, None
    lines = open(path).read().splitlines()
    for index in range(len(lines) - 1):
        title, rule = lines[index], lines[index + 1]
        if not re.fullmatch(r"([=\-~^])\1+", rule):
            continue
        match = re.match(r"Release (\d+\.\d+) sign-off", title)
        if match:
            release = match.group(1)
            result[release] = set()
            continue
        match = re.match(r"(\d+)\.\s", title)
        if match and release:
            result[release].add(match.group(1))
    return result


def build_warnings(path, text):
    """Messages of level warning and above from a docutils build."""
    stream = io.StringIO()
    try:
        docutils.core.publish_doctree(
            text, source_path=path,
            settings_overrides={"report_level": 2, "halt_level": 5,
                                "warning_stream": stream,
                                "file_insertion_enabled": False})
    except Exception as error:
        return ["%s: build failed: %s" % (path, error)]
    return [line for line in stream.getvalue().splitlines() if line.strip()]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("files", nargs="+")
    parser.add_argument("--root", default=".")
    args = parser.parse_args()

    root = args.root
    numbered = {title: sections(os.path.join(root, path)) for title, path in TITLES.items()}
    releases = release_sections(os.path.join(root, "runs/release.rst"))
    with open(os.path.join(root, "runs/runs.csv")) as table:
        runs = {row["run"].split("_")[0] for row in csv.DictReader(table)}

    errors = []
    counts = {"sections": 0, "paths": 0, "runs": 0, "links": 0}

    for path in args.files:
        text = open(path).read()
        flat = re.sub(r"\s+", " ", text)

        # Build
        if path.endswith(".rst"):
            errors += build_warnings(path, text)

        # Section references
        references = [(m.group(1).lower(), m.group(2)) for m in SECTION_REFERENCE.finditer(flat)]
        references += [(m.group(2).lower(), m.group(1)) for m in SECTION_OF.finditer(flat)]
        bare_title = BARE_TITLE.get(os.path.relpath(path, root))
        if bare_title:
            rest = SECTION_OF.sub(" ", SECTION_REFERENCE.sub(" ", flat))
            rest = RELEASE_REFERENCE.sub(" ", rest)
            references += [(bare_title, m.group(1)) for m in BARE_REFERENCE.finditer(rest)]
        for title, numbers in references:
            for number in re.findall(NUMBER, numbers):
                counts["sections"] += 1
                if number not in numbered[title]:
                    errors.append("%s: %s, section %s does not exist" % (path, title, number))
        for match in RELEASE_REFERENCE.finditer(flat):
            counts["sections"] += 1
            if match.group(2) not in releases.get(match.group(1), set()):
                errors.append("%s: Release %s sign-off, section %s does not exist"
                              % (path, match.group(1), match.group(2)))

        # Files named in the text
        for match in PATH.finditer(text):
            name = match.group(1).rstrip(".")
            counts["paths"] += 1
            if not (os.path.exists(os.path.join(root, name))
                    or glob.glob(os.path.join(root, placeholders(name)))):
                errors.append("%s: %s does not exist" % (path, name))

        # Runs
        for match in RUN.finditer(text):
            run = match.group(1) or match.group(2)
            counts["runs"] += 1
            if run.rstrip("ab") not in runs and run not in runs:
                errors.append("%s: run %s is not in the run table" % (path, run))

        # Links and pictures
        folder = os.path.dirname(path)
        for target in MARKDOWN_LINK.findall(text) + IMAGE.findall(text):
            if re.match(r"[a-z]+:", target) or target.startswith("#"):
                continue
            counts["links"] += 1
            if not os.path.exists(os.path.join(folder, target)):
                errors.append("%s: link %s does not resolve" % (path, target))

    for error in errors:
        print("DOC CHECK: " + error)
    print("%d files, %d section references, %d file names, %d run names, %d links"
          % (len(args.files), counts["sections"], counts["paths"], counts["runs"], counts["links"]))
    if errors:
        print("DOC CHECK FAIL: %d errors" % len(errors))
        return 1
    print("DOC CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
