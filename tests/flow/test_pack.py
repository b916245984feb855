"""Pack command, USERCODE and bitstream readback."""

import csv
import hashlib
import importlib.util
import os
import re
import shlex
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
CASE = ROOT / "tests" / "cases" / "flow" / "pack"
BUILD = ROOT / "build" / "flow" / "pack"
INPUTS = ["rtl", "constraints", "flow", "Makefile", "scripts/bank_vccio.py", "scripts/floorplan.py"]
REPO_FILES = INPUTS + ["doc", ".gitignore"]
EXPECTED = "0x01020000"
GIT_IDENTITY = ["-c", "user.name=pack test", "-c", "user.email=pack.test@localhost"]


def run(command, cwd=ROOT, env=None, check=False):
    print("running " + " ".join(map(str, command)), flush=True)
    result = subprocess.run(list(map(str, command)), cwd=cwd, env=env, capture_output=True, text=True, timeout=600)
    print(result.stdout)
    print(result.stderr)
    if check:
        assert result.returncode == 0, f"{command[0]} failed"
    return result


def read_cases():
    with open(CASE / "bad_packs.csv", newline="") as handle:
        rows = list(csv.DictReader(line for line in handle if not line.startswith("#")))
    assert rows, "bad_packs.csv has no cases"
    return rows


BAD_PACKS = read_cases()


def load_checker():
    spec = importlib.util.spec_from_file_location("check_bitstream", ROOT / "scripts" / "check_bitstream.py")
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


@pytest.fixture(scope="session")
def routed_config():
    """Routed configuration of the pack check design, built once per session."""
    BUILD.mkdir(parents=True, exist_ok=True)
    share = run(["yosys-config", "--datdir"], check=True).stdout.strip()
    run(["yosys", "-q", "-l", BUILD / "yosys.log", "-p",
         f"read_slang --empty-blackboxes {share}/lattice/cells_bb_ecp5.v {CASE / 'pack_case.sv'} --top pack_case; "
         f"synth_ecp5 -top pack_case -json {BUILD / 'pack_case.json'}"], check=True)
    run(["nextpnr-ecp5", "--85k", "--package", "CABGA381", "--speed", "8", "--json", BUILD / "pack_case.json",
         "--lpf", CASE / "pack_case.lpf", "--placer", "static", "--seed", 1, "--threads", 1,
         "--textcfg", BUILD / "routed.config", "--log", BUILD / "nextpnr.log"], check=True)
    run([sys.executable, ROOT / "scripts" / "bank_vccio.py", CASE / "pack_case.lpf", BUILD / "routed.config",
         BUILD / "pack_case.config"], check=True)
    return BUILD / "pack_case.config"


def ecppack(config, bit, options):
    """Pack directly with the given options, the USERCODE written in hex."""
    words = shlex.split(options)
    if "--usercode" in words:
        index = words.index("--usercode") + 1
        words[index] = str(int(words[index], 16))
    run(["ecppack", *words, config, bit], check=True)
    return bit


def pack(root, config, bit, usercode=None, path=None):
    env = dict(os.environ)
    env.pop("USERCODE", None)
    if usercode is not None:
        env["USERCODE"] = usercode
    if path is not None:
        env["PATH"] = path
    return run(["bash", root / "flow" / "pack.sh", config, bit], cwd=root, env=env)


def check(bit, *options):
    return run([sys.executable, ROOT / "scripts" / "check_bitstream.py", bit, *options])


def usercode(root, *options, path=None):
    env = dict(os.environ)
    if path is not None:
        env["PATH"] = path
    return run([sys.executable, root / "flow" / "usercode.py", "--root", root, *options], env=env)


def git(root, *args):
    return run(["git", *GIT_IDENTITY, *args], cwd=root, check=True).stdout


def copy_inputs(target):
    """Tracked build inputs and documents of the checkout, as they are in the work tree."""
    names = run(["git", "ls-files", "--", *REPO_FILES], check=True).stdout.split()
    assert names, "git ls-files found no build inputs"
    for name in names:
        destination = target / name
        destination.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy2(ROOT / name, destination)
    return target


@pytest.fixture
def repo(tmp_path):
    """Git repository with one commit of the build inputs and documents."""
    root = copy_inputs(tmp_path / "repo")
    git(root, "init", "-q")
    git(root, "add", "-A")
    git(root, "commit", "-q", "-m", "build inputs")
    return root


def code_of(result):
    assert result.returncode == 0, "flow/usercode.py failed"
    return int(result.stdout.strip(), 16)


def contract_digest(root):
    """Tree digest as the USERCODE layout defines it, from git rev-parse."""
    text = "".join(f"{path} {git(root, 'rev-parse', f'HEAD:{path}').strip()}\n" for path in INPUTS)
    return int(hashlib.sha256(text.encode()).hexdigest()[:4], 16)


# packed with the committed settings

def test_pack_and_readback_pass(routed_config):
    bit = BUILD / "committed.bit"
    result = pack(ROOT, routed_config, bit)
    assert result.returncode == 0
    assert "pack: USERCODE 0x" in result.stdout
    result = check(bit)
    assert result.returncode == 0
    assert "check_bitstream: 0 differences" in result.stdout
    assert "| SPI mode | fast-read | fast-read | ok |" in result.stdout
    assert "13294 configuration frames (CRC checked), 256 EBR frames" in result.stdout


def test_given_usercode_is_used(routed_config):
    bit = BUILD / "given.bit"
    result = pack(ROOT, routed_config, bit, usercode=EXPECTED)
    assert f"pack: USERCODE {EXPECTED} (given)" in result.stdout
    assert check(bit, "--usercode", EXPECTED).returncode == 0


def test_readback_agrees_with_ecpunpack(routed_config, tmp_path):
    bit = ecppack(routed_config, BUILD / "unpack.bit", "--compress --spimode fast-read --freq 62.0 --usercode 0x0102abcd")
    result = run(["ecpunpack", bit, tmp_path / "unpacked.config"])
    assert result.returncode == 0
    assert "set USERCODE to 0x0102abcd" in result.stderr
    assert "reading 13294 config frames" in result.stderr
    assert check(bit, "--usercode", "0x0102abcd").returncode == 0


# bitstreams the check must refuse

def edit_bitstream(data, edit):
    checker = load_checker()
    data = bytearray(data)
    if edit == "truncate":
        return data[:len(data) // 2]
    if edit == "usercode_byte":
        data[data.rindex(bytes.fromhex("c2800000")) + 7] ^= 0x01
    elif edit == "spi_mode_code":
        data[data.index(bytes.fromhex("7949")) + 1] = 0x41
    elif edit == "ebr_byte":
        data[data.index(bytes.fromhex("b2d00100")) + 4 + 100] ^= 0x01
    elif edit == "done_opcode":
        data[data.rindex(bytes.fromhex("5e000000"))] = 0x5F
    elif edit in ("frame_byte", "clock_code", "control_bits"):
        frames = data.index(bytes.fromhex("829133ee")) + 4
        frame = 142 + 2 + 1
        if edit == "frame_byte":
            data[frames + 100 * frame + 10] ^= 0x01
            return data
        control = data.index(bytes.fromhex("220000004000003b")) + 4
        if edit == "clock_code":
            data[control + 3] = 0x3A
        else:
            data[control + 1] |= 0x10

        # keep the CRC of the first frame right, so that the control register is what fails
        start = data.index(bytes.fromhex("3b000000")) + 4
        crc = checker.crc16(data[start:frames + 142], 0)
        data[frames + 142:frames + 144] = crc.to_bytes(2, "big")
    else:
        raise AssertionError(f"unknown edit {edit}")
    return data


@pytest.fixture(scope="session")
def packed(routed_config):
    """Bitstream packed once per set of options."""
    bitstreams = {}

    def get(options):
        if options not in bitstreams:
            name = hashlib.sha256(options.encode()).hexdigest()[:12]
            bitstreams[options] = ecppack(routed_config, BUILD / f"options_{name}.bit", options)
        return bitstreams[options]
    return get


@pytest.mark.parametrize("row", BAD_PACKS, ids=[row["case"] for row in BAD_PACKS])
def test_readback_refuses(packed, row):
    bit = BUILD / f"bad_{row['case']}.bit"
    data = packed(row["options"]).read_bytes()
    bit.write_bytes(edit_bitstream(data, row["edit"]) if row["edit"] else data)
    result = check(bit, "--usercode", EXPECTED)
    assert result.returncode == 1
    assert row["message"] in result.stdout


def test_readback_fails_on_a_missing_file(tmp_path):
    result = check(tmp_path / "none.bit", "--usercode", EXPECTED)
    assert result.returncode == 1
    assert "is missing" in result.stdout


def test_readback_fails_on_a_bad_boot_env(packed, tmp_path):
    bit = packed("--compress --spimode fast-read --freq 62.0 --usercode 0x01020000")
    boot = tmp_path / "boot.env"
    boot.write_text((ROOT / "flow" / "boot.env").read_text().replace("COMPRESS=1\n", ""))
    result = check(bit, "--usercode", EXPECTED, "--boot-env", boot)
    assert result.returncode == 1
    assert "COMPRESS not set" in result.stdout


# USERCODE from the build inputs

def test_clean_tree_gives_release_and_digest(repo):
    code = code_of(usercode(repo))
    assert code >> 31 == 0
    assert code >> 16 == 0x0106
    assert code & 0xFFFF == contract_digest(repo)


@pytest.mark.parametrize("name, change", [
    ("rtl/mht_pkg.sv", "modify"),
    ("scripts/bank_vccio.py", "modify"),
    ("scripts/floorplan.py", "modify"),
    ("constraints/mht_top.lpf", "stage"),
    ("flow/extra.tcl", "untracked"),
])
def test_build_input_change_marks_bit_31(repo, name, change):
    clean = code_of(usercode(repo))
    path = repo / name
    if change == "untracked":
        path.write_text("# not committed\n")
    else:
        path.write_text(path.read_text() + "\n")
    if change == "stage":
        git(repo, "add", name)
    code = code_of(usercode(repo))
    assert code == clean | 1 << 31


def test_release_refuses_uncommitted_build_inputs(repo):
    assert usercode(repo, "--require-clean").returncode == 0
    path = repo / "rtl" / "mht_pkg.sv"
    path.write_text(path.read_text() + "\n")
    result = usercode(repo, "--require-clean")
    assert result.returncode == 1
    assert "uncommitted" in result.stdout + result.stderr


def test_document_change_keeps_bit_31_clear(repo):
    clean = code_of(usercode(repo))
    document = next((repo / "doc").glob("*.rst"))
    document.write_text(document.read_text() + "\nA line that is not committed.\n")
    (repo / "doc" / "draft.rst").write_text("Draft\n=====\n")
    assert code_of(usercode(repo)) == clean


def test_document_commit_keeps_usercode_and_bitstream(repo, routed_config, tmp_path):
    before = pack(repo, routed_config, tmp_path / "before.bit")
    assert before.returncode == 0
    code = code_of(usercode(repo))
    first = git(repo, "rev-parse", "HEAD").strip()

    # commit a document change only
    document = next((repo / "doc").glob("*.rst"))
    document.write_text(document.read_text() + "\nA committed line.\n")
    git(repo, "commit", "-q", "-am", "document only")
    second = git(repo, "rev-parse", "HEAD").strip()
    after = pack(repo, routed_config, tmp_path / "after.bit")
    assert after.returncode == 0
    assert code_of(usercode(repo)) == code
    assert (tmp_path / "before.bit").read_bytes() == (tmp_path / "after.bit").read_bytes()

    # commit a build input change
    package = repo / "rtl" / "mht_pkg.sv"
    package.write_text(package.read_text() + "\n")
    git(repo, "commit", "-q", "-am", "build input")
    assert code_of(usercode(repo)) & 0xFFFF != code & 0xFFFF

    # map the USERCODE back to its commits
    found = usercode(repo, "--find", f"0x{code:08x}")
    assert found.returncode == 0
    commits = [line.split()[0] for line in found.stdout.splitlines()]
    assert sorted(commits) == sorted([first, second])


def test_find_fails_on_an_unknown_usercode(repo):
    code = code_of(usercode(repo))
    result = usercode(repo, "--find", f"0x{code ^ 0x1:08x}")
    assert result.returncode == 1
    assert "no commit gives" in result.stderr


@pytest.mark.parametrize("edit, message", [
    ("remove", "the RELEASE_MINOR line is there 0 times, not once"),
    ("repeat", "the RELEASE_MAJOR line is there 2 times, not once"),
])
def test_release_lines_must_be_there_once(repo, edit, message):
    package = repo / "rtl" / "mht_pkg.sv"
    lines = package.read_text().splitlines(keepends=True)
    if edit == "remove":
        lines = [line for line in lines if "RELEASE_MINOR =" not in line]
    else:
        lines += [line for line in lines if "RELEASE_MAJOR =" in line]
    package.write_text("".join(lines))
    result = usercode(repo)
    assert result.returncode == 1
    assert message in result.stderr


# release refuses a dirty tree first

def make(root, *args):
    # drop the settings of a make that runs these tests
    env = {key: value for key, value in os.environ.items() if key not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL")}
    return run(["make", "--no-print-directory", *args], cwd=root, env=env)


@pytest.mark.parametrize("name, change", [
    ("rtl/mht_pkg.sv", "modify"),
    ("constraints/mht_top.lpf", "modify"),
    ("flow/pad_registers.csv", "stage"),
    ("Makefile", "modify"),
    ("scripts/bank_vccio.py", "modify"),
    ("scripts/floorplan.py", "modify"),
    ("rtl/extra.sv", "untracked"),
])
def test_clean_tree_refuses_uncommitted_build_inputs(repo, name, change):
    assert make(repo, "clean-tree").returncode == 0
    path = repo / name
    if change == "untracked":
        path.write_text("// not committed\n")
    else:
        path.write_text(path.read_text() + "\n")
    if change == "stage":
        git(repo, "add", name)
    result = make(repo, "clean-tree")
    assert result.returncode != 0
    assert "uncommitted" in result.stdout + result.stderr


def test_clean_tree_passes_with_uncommitted_documents(repo):
    document = next((repo / "doc").glob("*.rst"))
    document.write_text(document.read_text() + "\nA line that is not committed.\n")
    assert make(repo, "clean-tree").returncode == 0


def test_release_checks_the_tree_before_any_stage(repo):
    # make -n prints the commands, and runs the recursive make with -n as well
    result = make(repo, "-n", "release")
    assert result.returncode == 0
    commands = [line for line in result.stdout.splitlines() if line.strip()]
    assert re.fullmatch(r"\S+ flow/usercode\.py --require-clean", commands[0]), commands[0]
    recursion = next(index for index, line in enumerate(commands) if re.search(r"\brelease-stages$", line))
    stages = [line for line in commands[recursion + 1:] if "flow/usercode.py" not in line]
    for stage in ("flow/pnr.sh", "scripts/sdram_pins.py", "scripts/timing_summary.py", "flow/pack.sh",
                  "tb/top/run.sh"):
        assert any(stage in line for line in stages), f"{stage} not among the release stages"
    assert not any("flow/pnr.sh" in line or "yosys" in line for line in commands[:recursion]), \
        "a stage command comes before the recursive make"


# without git

def test_pack_fails_without_git_unless_given(routed_config, tmp_path):
    plain = copy_inputs(tmp_path / "plain")
    result = pack(plain, routed_config, tmp_path / "plain.bit")
    assert result.returncode == 1
    assert "pack: FAIL no USERCODE from git" in result.stdout
    assert "not a git repository" in result.stderr or "is not the top of a git work tree" in result.stderr
    assert not (tmp_path / "plain.bit").exists()

    result = pack(plain, routed_config, tmp_path / "plain.bit", usercode=EXPECTED)
    assert result.returncode == 0
    assert check(tmp_path / "plain.bit", "--usercode", EXPECTED).returncode == 0


def test_usercode_fails_without_the_git_program(repo, tmp_path):
    empty = tmp_path / "no_tools"
    empty.mkdir()
    result = usercode(repo, path=str(empty))
    assert result.returncode == 1
    assert "git is not installed" in result.stderr


def test_pack_fails_on_a_malformed_usercode(routed_config, tmp_path):
    result = pack(ROOT, routed_config, tmp_path / "malformed.bit", usercode="0x1234")
    assert result.returncode == 1
    assert "is not of the form 0xXXXXXXXX" in result.stdout
