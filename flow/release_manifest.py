#!/usr/bin/env python3
import argparse
import hashlib
import json
import re
import shutil
import struct
import subprocess
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from signoff_all import LEVELS, final_odb  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
SUFFIX = {"A0": "", "B0": "_b0", "C0": "_c0"}
OWN_FILES = {"database": "6_final.odb", "netlist": "6_final.v", "gds": "6_final.gds"}

# Keys of a design description that name files, as `signoff help function` lists them.
DESIGN_PATH_KEYS = [("files",), ("inc",), ("spec",), ("model",), ("flow", "config"), ("flow", "sdc"),
                    ("verilog",), ("bench", "files"), ("bench", "inc"), ("bench", "data"), ("lineage", "documents")]

# Lists that sign-off reads when they exist: a missing one counts as empty, so it is recorded as absent.
OPTIONAL_LISTS = ["tb/pending"]
PENDING = "signoff/pending"
RECORD = "runs/signoff.csv"


class ManifestError(Exception):
    pass


class Missing(ManifestError):
    pass


def run_name(level, revision):
    return level + ("" if revision == "A0" else "-" + revision.lower())


def config_path(level, revision):
    return f"signoff/{level}{SUFFIX[revision]}.toml"


# FILES
# Committed files come from a commit of this repository or from a checkout folder, built files from a build folder
# that stands for build/.
class Checkout:
    def __init__(self, commit=None, folder=None):
        self.commit = commit
        self.folder = Path(folder).resolve() if folder else None
        self.cache = {}
        if commit:
            listing = subprocess.run(["git", "-C", str(ROOT), "ls-tree", "-r", "--name-only", commit],
                                     capture_output=True, text=True)
            if listing.returncode != 0:
                raise ManifestError(f"commit {commit} is not in this repository")
            self.files = set(listing.stdout.splitlines())

    def describe(self):
        return f"commit {self.commit}" if self.commit else str(self.folder)

    def is_file(self, path):
        if self.commit:
            return path in self.files
        return (self.folder / path).is_file()

    def files_under(self, path):
        if self.commit:
            return sorted(name for name in self.files if name.startswith(path.rstrip("/") + "/"))
        folder = self.folder / path
        return sorted(str(item.relative_to(self.folder)) for item in folder.rglob("*") if item.is_file()) \
            if folder.is_dir() else []

    def read(self, path):
        if path not in self.cache:
            if not self.is_file(path):
                raise Missing(f"{path} is missing ({self.describe()})")
            if self.commit:
                self.cache[path] = subprocess.run(["git", "-C", str(ROOT), "show", f"{self.commit}:{path}"],
                                                  capture_output=True, check=True).stdout
            else:
                self.cache[path] = (self.folder / path).read_bytes()
        return self.cache[path]


def built_path(build, path):
    if not path.startswith("build/"):
        raise ManifestError(f"{path} is not under build/")
    return Path(build) / path[len("build/"):]


def file_sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


# A GDS stream carries the time of writing in its BGNLIB and BGNSTR records (12 two-byte fields each), so two
# writes of one layout differ there alone. The layout's hash is that of the stream with those fields cleared.
def gds_sha256(path):
    data = bytearray(Path(path).read_bytes())
    offset = 0
    ended = False
    while not ended and offset + 4 <= len(data):
        length, record = struct.unpack_from(">HH", data, offset)
        if length < 4 or offset + length > len(data):
            break
        if record in (0x0102, 0x0502):
            data[offset + 4:offset + length] = bytes(length - 4)
        offset += length
        ended = record == 0x0400
    if not ended:
        return "unreadable-" + hashlib.sha256(data).hexdigest()
    return hashlib.sha256(data).hexdigest()


HASHES = {}


def hashed(kind, path):
    if not Path(path).is_file():
        raise Missing(f"{path} is missing")
    key = (kind, str(path))
    if key not in HASHES:
        HASHES[key] = gds_sha256(path) if kind == "gds" else file_sha256(path)
    return HASHES[key]


def signoff_version():
    if not shutil.which("signoff"):
        raise Missing("the signoff command is not on PATH")
    output = subprocess.run(["signoff", "--version"], capture_output=True, text=True).stdout.split()
    if len(output) != 2 or output[0] != "signoff":
        raise ManifestError(f"signoff --version printed {' '.join(output)!r}")
    return output[1]


# INPUTS OF ONE SIGN-OFF RUN
# Every file that a level's sign-off run reads, by kind: committed (configuration, includes, design description and
# what it names, SDC files and the files that they source, macro models, the pending list), built (databases,
# netlists, GDS and views under build/), tool (files of the installed signoff that the SDC sources), absent
# (lists that must stay absent) and the level's rows of the record.
class Inputs:
    def __init__(self, checkout):
        self.checkout = checkout
        self.found = {}

    def add(self, kind, path):
        self.found.setdefault(path, kind)

    def named(self, path, where):
        if path.startswith("build/"):
            self.add("built", path)
        elif path.startswith("/"):
            self.add("tool", path)
        elif self.checkout.is_file(path):
            self.add("committed", path)
            if path.endswith(".sdc"):
                self.sdc(path)
        elif self.checkout.files_under(path):
            for name in self.checkout.files_under(path):
                self.named(name, where)
        else:
            raise Missing(f"{path}, named by {where}, is missing ({self.checkout.describe()})")

    # The mode files source the common file of their level by its place beside them, and the C0 flow files by
    # CONSTRAINTS_DIR, which is constraints/ in every flow and in sign-off.
    def sdc(self, path):
        for line in self.checkout.read(path).decode().splitlines():
            match = re.match(r"\s*source\s+(\S.*?)\s*$", line)
            if not match:
                continue
            target = match.group(1)
            beside = re.fullmatch(r"\[file join \[file dirname \[info script\]\] (\S+)\]", target)
            constraints = re.fullmatch(r"\$::env\(CONSTRAINTS_DIR\)/(\S+)", target)
            if beside:
                self.named(str(Path(path).parent / beside.group(1)), path)
            elif constraints:
                self.named("constraints/" + constraints.group(1), path)
            elif target.startswith("/") and " " not in target:
                self.add("tool", target)
            else:
                raise ManifestError(f"{path}: a source line that the manifest can't follow: {line.strip()}")

    def design(self, path):
        self.named(path, "the configuration")
        description = json.loads(self.checkout.read(path))
        followed = set()
        for keys in DESIGN_PATH_KEYS:
            value = description
            for key in keys:
                value = value.get(key) if isinstance(value, dict) else None
            for name in [value] if isinstance(value, str) else value or []:
                followed.add(name)
                self.named(name, f"{path} ({'.'.join(keys)})")
        for name in strings(description):
            if name not in followed and self.names_file(name):
                raise ManifestError(f"{path} names {name} under a key that the manifest does not follow")

    def names_file(self, name):
        return "/" in name and " " not in name and (name.startswith(("build/", "/", "$"))
                                                    or self.checkout.is_file(name)
                                                    or bool(self.checkout.files_under(name)))

    def config(self, path, where="the run"):
        self.named(path, where)
        config = tomllib.loads(self.checkout.read(path).decode())
        followed = set()

        def follow(value, where):
            followed.add(value)
            if "$" in value or "*" in value:
                raise ManifestError(f"{path} names {value}, which the manifest can't resolve")
            self.named(value, where)

        includes = config.get("include", [])
        for include in [includes] if isinstance(includes, str) else includes:
            followed.add(include)
            self.config(include, path)
        if "design" in config:
            followed.add(config["design"])
            self.design(config["design"])
        for key in ("synth", "odb", "gds", "def"):
            if key in config.get("files", {}):
                follow(config["files"][key], f"{path} [files]")
        if "start" in config.get("frozen", {}):
            follow(config["frozen"]["start"], f"{path} [frozen]")
        for macro in config.get("macro", []):
            for key in ("lef", "gds"):
                if key in macro:
                    follow(macro[key], f"{path} [[macro]] {macro['name']}")
            lib = macro.get("lib", {})
            for name in lib.values() if isinstance(lib, dict) else [lib]:
                follow(name, f"{path} [[macro]] {macro['name']}")
            for name in macro.get("model", []):
                follow(name, f"{path} [[macro]] {macro['name']}")
            # The partition's sign-off run, which the top's levels check reads: see the revision rule in
            # flow/signoff_all.py.
            if "report" in macro:
                followed.add(macro["report"])
        for mode in config.get("mode", []):
            for name in mode.get("sdc", []):
                follow(name, f"{path} [[mode]] {mode['name']}")
        for name in strings(config):
            if name not in followed and self.names_file(name):
                raise ManifestError(f"{path} names {name} under a key that the manifest does not follow")


def strings(value):
    if isinstance(value, dict):
        for item in value.values():
            yield from strings(item)
    elif isinstance(value, list):
        for item in value:
            yield from strings(item)
    elif isinstance(value, str):
        yield value


def record_rows(text, name):
    rows = [line for line in text.splitlines() if line.split(",")[0] == name]
    if not rows:
        raise Missing(f"{RECORD} has no rows for {name}")
    return rows


# ENTRIES
# One line a file: run name, kind, path and SHA-256. A GDS line gives the hash of the layout (dates cleared), which
# the compare uses, and then the file's own hash as release 1.2 built it.
def level_entries(level, revision, checkout, build, record_text, tool_version):
    name = run_name(level, revision)
    inputs = Inputs(checkout)
    inputs.config(config_path(level, revision))
    inputs.named(PENDING, "sign-off")
    odb = final_odb(level, revision)
    config = tomllib.loads(checkout.read(config_path(level, revision)).decode())
    if config.get("files", {}).get("odb") != odb:
        raise ManifestError(f"{config_path(level, revision)} signs off {config.get('files', {}).get('odb')}, "
                            f"not the final database {odb}")

    entries = []
    own = {}
    for kind, file_name in OWN_FILES.items():
        path = str(Path(odb).parent / file_name)
        own[path] = kind
        raw = hashed("file", built_path(build, path))
        entries.append((name, kind, path, hashed("gds", built_path(build, path)) if kind == "gds" else raw,
                        raw if kind == "gds" else None))
    for path, kind in sorted(inputs.found.items(), key=lambda item: (item[1] != "built", item[1], item[0])):
        if path in own:
            continue
        if kind == "built":
            raw = hashed("file", built_path(build, path))
            if path.endswith(".gds"):
                entries.append((name, "built", path, hashed("gds", built_path(build, path)), raw))
            else:
                entries.append((name, "built", path, raw, None))
        elif kind == "committed":
            entries.append((name, "committed", path, hashlib.sha256(checkout.read(path)).hexdigest(), None))
        elif kind == "tool":
            entries.append((name, "tool", path, hashed("file", path), None))
    for path in OPTIONAL_LISTS:
        if checkout.is_file(path):
            entries.append((name, "committed", path, hashlib.sha256(checkout.read(path)).hexdigest(), None))
        else:
            entries.append((name, "absent", path, "-", None))
    rows = record_rows(record_text, name)
    entries.append((name, "record", f"{RECORD}:{name}", hashlib.sha256("\n".join(rows).encode()).hexdigest(), None))
    entries.append((name, "version", "signoff", tool_version, None))
    return entries


def format_entry(entry):
    name, kind, path, value, raw = entry
    return f"{name:16} {kind:9} {path} {value}" + (f" {raw}" if raw else "")


def read_manifest(path):
    entries = {}
    text = Path(path).read_text()
    if not text.startswith("# Written by flow/release_manifest.py"):
        raise ManifestError(f"{path} is not a manifest written by flow/release_manifest.py")
    for number, line in enumerate(text.splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) not in (4, 5):
            raise ManifestError(f"{path}:{number}: expected name, kind, path, sha256 and for a GDS its file's sha256")
        entries.setdefault(fields[0], []).append(fields)
    source = re.search(r"build folder of run (\S+) \(release ([^)]+)\)", text.splitlines()[0])
    if not source:
        raise ManifestError(f"{path}: the first line names no run and release")
    return entries, f"release {source.group(2)} (run {source.group(1)})"


# WRITE
# From the commit that was signed off, the commit that recorded the run's figures, and the run's build folder. Every
# input that run's sign-off reports list must be in the manifest with the same hash, and every row of the record
# must agree with the sign-off run's figure.
def check_report(report_path, entries, tool_version, release):
    if not report_path.is_file():
        raise Missing(f"{report_path} is missing")
    report = json.loads(report_path.read_text())
    if report.get("verdict") != "PASS" or bool(report.get("release")) != release:
        raise ManifestError(f"{report_path} is not a passed {'release' if release else 'sign-off'} run")
    if report.get("version") != tool_version:
        raise ManifestError(f"{report_path} was written by signoff {report.get('version')}, "
                            f"and the installed one is {tool_version}")
    by_path = {entry[2]: entry for entry in entries}
    for path, digest in report.get("inputs", {}).items():
        if path.startswith("build/signoff/"):
            continue
        entry = by_path.get(path)
        if entry is None:
            raise ManifestError(f"{report_path} lists the input {path}, which the manifest lacks")
        if (entry[4] or entry[3]) != digest:
            raise ManifestError(f"{path}: the manifest's hash differs from the one in {report_path}")
    return report


def check_record(report, rows, name):
    figures = report.get("figures", {})
    for row in rows:
        _, figure, value = row.split(",")
        if figure not in figures:
            raise ManifestError(f"{RECORD}: {name} records {figure}, which the sign-off run doesn't give")
        if abs(float(value) - float(figures[figure])) > max(1e-6, 1e-4 * abs(float(figures[figure]))):
            raise ManifestError(f"{RECORD}: {name} {figure} is {value}, and the sign-off run gave {figures[figure]}")


def write(args):
    tool_version = signoff_version()
    checkout = Checkout(commit=args.commit)
    record_text = Checkout(commit=args.record_commit).read(RECORD).decode()
    lines = [f"# Written by flow/release_manifest.py from commit {args.commit} (sign-off inputs), the record of commit "
             f"{args.record_commit} and the build folder of run {args.run} (release {args.release}), signoff "
             f"{tool_version}.",
             "# name, kind, path, sha256; a GDS gives the hash of its layout with the dates cleared, then the file's."]
    count = 0
    for revision in SUFFIX:
        for level in LEVELS:
            name = run_name(level, revision)
            entries = level_entries(level, revision, checkout, args.build, record_text, tool_version)
            report = check_report(Path(args.build) / "signoff" / name / "report.json", entries, tool_version, False)
            check_report(Path(args.build) / "signoff/release" / name / "report.json", entries, tool_version, True)
            check_record(report, record_rows(record_text, name), name)
            lines += [""] + [format_entry(entry) for entry in entries]
            count += len(entries)
            print(f"MANIFEST {name}: {len(entries)} entries")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"MANIFEST written {args.out}: {count} entries for {len(SUFFIX) * len(LEVELS)} levels")


# COMPARE
# A level equals its release when its final database, netlist and layout and every input of its sign-off run hash
# as in the manifest and the installed signoff is the one that signed it off. A missing file is never equal, and
# fails the compare, as does a level or a final file that the manifest lacks.
def compare(args):
    name = run_name(args.level, args.revision)
    try:
        manifest, release = read_manifest(args.manifest)
    except (OSError, ManifestError) as error:
        print(f"RELEASED FAIL {name}: manifest not read: {error}")
        return 2
    released = {fields[2]: fields for fields in manifest.get(name, [])}
    odb = final_odb(args.level, args.revision)
    wanted = {str(Path(odb).parent / file_name): kind for kind, file_name in OWN_FILES.items()}
    lacking = [path for path, kind in wanted.items() if path not in released or released[path][1] != kind]
    if lacking:
        print(f"RELEASED FAIL {name}: the manifest has no entry for {', '.join(lacking)}")
        return 2

    checkout = Checkout(folder=args.checkout)
    missing, differs = [], []
    try:
        record_text = Path(args.record).read_text()
    except OSError:
        record_text = ""
    try:
        tool_version = signoff_version()
    except ManifestError as error:
        tool_version = None
        missing.append(str(error))
    inputs = Inputs(checkout)
    listed = False
    try:
        inputs.config(config_path(args.level, args.revision))
        inputs.named(PENDING, "sign-off")
        listed = True
    except Missing as error:
        missing.append(str(error))
    except (ManifestError, tomllib.TOMLDecodeError, json.JSONDecodeError) as error:
        print(f"RELEASED FAIL {name}: the current inputs can't be listed: {error}")
        return 2
    current = inputs.found

    checked = {}
    for path, fields in released.items():
        kind, value = fields[1], fields[3]
        checked[kind] = checked.get(kind, 0) + 1
        try:
            if kind in ("database", "netlist", "gds", "built"):
                now = hashed("gds" if path.endswith(".gds") else "file", built_path(args.build, path))
            elif kind == "committed":
                now = hashlib.sha256(checkout.read(path)).hexdigest()
            elif kind == "tool":
                now = hashed("file", path)
            elif kind == "absent":
                now = "-" if not checkout.is_file(path) else "present"
            elif kind == "record":
                now = hashlib.sha256("\n".join(record_rows(record_text, name)).encode()).hexdigest()
            elif kind == "version":
                now = tool_version
            else:
                print(f"RELEASED FAIL {name}: the manifest has an entry of unknown kind {kind}")
                return 2
        except Missing as error:
            missing.append(str(error))
            continue
        if now is None:
            continue
        if now != value:
            differs.append(f"{path} ({kind}: {now[:12]} now, {value[:12]} in {release})")
        elif listed and kind in ("committed", "built", "tool") and path not in current and path not in wanted \
                and path not in OPTIONAL_LISTS:
            differs.append(f"{path} ({kind}: no longer read)")
    for path, kind in sorted(current.items()):
        if path not in released:
            differs.append(f"{path} ({kind}: not read in {release})")

    for line in missing:
        print(f"RELEASED MISSING {name}: {line}")
    for line in differs:
        print(f"RELEASED DIFFERS {name}: {line}")
    what = ", ".join(["database, netlist, GDS (dates cleared)", counted(checked.get("built", 0), "other built file"),
                      counted(checked.get("committed", 0), "committed file"),
                      counted(checked.get("tool", 0), "tool file"), "record rows and signoff version"])
    if missing:
        print(f"RELEASED FAIL {name}: {len(missing)} missing, a missing file is never equal; "
              f"{len(differs)} other differences")
        return 2
    if differs:
        print(f"RELEASED DIFFERENT {name}: {len(differs)} of {len(released)} differ from {release}, first {differs[0]}")
        return 1
    print(f"RELEASED EQUAL {name}: {what} equal those of {release}")
    return 0


def counted(number, what):
    return f"{number} {what}{'' if number == 1 else 's'}"


def main():
    parser = argparse.ArgumentParser(description="Hashes of a release's final files and sign-off inputs, and their "
                                                 "compare with a build.")
    commands = parser.add_subparsers(dest="command", required=True)
    writer = commands.add_parser("write", help="write the manifest of a release")
    writer.add_argument("--commit", required=True, help="the commit that was signed off")
    writer.add_argument("--record-commit", required=True, help="the commit that holds the run's recorded figures")
    writer.add_argument("--build", required=True, help="the run's build folder (build/ of its checkout)")
    writer.add_argument("--run", required=True, help="the run's number")
    writer.add_argument("--release", required=True, help="the release's name")
    writer.add_argument("--out", required=True)
    comparer = commands.add_parser("compare", help="compare one level's rebuilt files and current inputs")
    comparer.add_argument("manifest")
    comparer.add_argument("--level", required=True, choices=LEVELS)
    comparer.add_argument("--revision", required=True, choices=sorted(SUFFIX))
    comparer.add_argument("--build", default=str(ROOT / "build"), help="the folder that stands for build/")
    comparer.add_argument("--checkout", default=str(ROOT), help="the folder of the committed files")
    comparer.add_argument("--record", default=str(ROOT / RECORD), help="the record whose rows are compared")
    args = parser.parse_args()
    if args.command == "write":
        try:
            write(args)
        except (ManifestError, OSError, subprocess.CalledProcessError) as error:
            print(f"MANIFEST FAIL {error}")
            return 1
        return 0
    return compare(args)


if __name__ == "__main__":
    sys.exit(main())
