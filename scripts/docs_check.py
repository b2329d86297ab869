#!/usr/bin/env python3
import argparse
import io
import pathlib
import re
import sys

try:
    import docutils.core
    import docutils.nodes
    import docutils.parsers.rst
    import docutils.utils
except ImportError:
    sys.exit("docs-check: docutils is not importable (install the apt package python3-docutils)")


class Toctree(docutils.parsers.rst.Directive):
    has_content = True
    option_spec = {"maxdepth": docutils.parsers.rst.directives.positive_int,
                   "caption": docutils.parsers.rst.directives.unchanged,
                   "numbered": docutils.parsers.rst.directives.flag}

    def run(self):
        node = docutils.nodes.bullet_list(classes=["toctree"])
        for line in self.content:
            entry = line.strip()
            if entry:
                node += docutils.nodes.list_item("", docutils.nodes.paragraph(text=entry))
        return [node]


# plain docutils does not know the one sphinx directive that the manual uses
docutils.parsers.rst.directives.register_directive("toctree", Toctree)


HEADER = re.compile(r"\((INFO|WARNING|ERROR|SEVERE)/\d\)|crashed")


def parse(path):
    stream = io.StringIO()
    settings = {
        "report_level": docutils.utils.Reporter.INFO_LEVEL + 1,
        "halt_level": docutils.utils.Reporter.SEVERE_LEVEL + 1,
        "warning_stream": stream,
        "file_insertion_enabled": False,
        "raw_enabled": False,
    }
    text = path.read_text(encoding="utf-8")
    try:
        docutils.core.publish_doctree(text, source_path=str(path), settings_overrides=settings)
    except Exception as error:
        return [f"{path}: parser crashed: {error}"]
    return [line for line in stream.getvalue().splitlines() if line.strip()]


def toctree_entries(path):
    entries = []
    inside = False
    for line in path.read_text(encoding="utf-8").splitlines():
        if line.startswith(".. toctree::"):
            inside = True
            continue
        if inside:
            if line and not line.startswith(" "):
                inside = False
                continue
            entry = line.strip()
            if entry and not entry.startswith(":"):
                entries.append(entry)
    return entries


def check_index(folder):
    problems = []
    index = folder / "index.rst"
    if not index.exists():
        return [f"{index}: missing"]
    entries = toctree_entries(index)
    if not entries:
        problems.append(f"{index}: no toctree entries")
    for entry in entries:
        if not (folder / f"{entry}.rst").exists():
            problems.append(f"{index}: toctree names {entry}, but {folder}/{entry}.rst does not exist")
    listed = set(entries)
    for chapter in sorted(folder.glob("*.rst")):
        if chapter.stem != "index" and chapter.stem not in listed:
            problems.append(f"{index}: {chapter} is not in the toctree")
    if len(listed) != len(entries):
        problems.append(f"{index}: a chapter is listed twice")
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("files", nargs="*", type=pathlib.Path)
    parser.add_argument("--folder", type=pathlib.Path, default=pathlib.Path("doc"))
    parser.add_argument("--no-index", action="store_true")
    args = parser.parse_args()

    files = args.files or sorted(args.folder.glob("*.rst"))
    if not files:
        sys.exit(f"docs-check: no .rst files found in {args.folder}")

    problems = []
    found = 0
    for path in files:
        if not path.exists():
            problems.append(f"{path}: missing")
            found += 1
            continue
        messages = parse(path)
        problems += messages
        count = sum(1 for line in messages if HEADER.search(line))
        found += count
        print(f"{path}: {'ok' if not messages else f'{count} message(s)'}")

    if not args.no_index:
        index_problems = check_index(args.folder)
        found += len(index_problems)
        problems += index_problems

    for problem in problems:
        print(problem)
    if problems:
        print(f"docs-check: FAILED, {found} problem(s)")
        return 1
    print(f"docs-check: {len(files)} files parsed without warnings")
    return 0


if __name__ == "__main__":
    sys.exit(main())
