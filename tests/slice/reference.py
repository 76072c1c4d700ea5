# ============================================================================
# reference.py         Element arithmetic and helpers for the slice tests
# ============================================================================

import os
import shutil
import subprocess
import sys

import numpy as np

CANONICAL_NAN = 0x7FC00000

KIND_ADD = 0
KIND_FIRST = 1
KIND_KEEP = 2

REPOSITORY = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))


def fp32_add(a, b):
    """IEEE binary32 sum of two uint32 arrays, NaN results made canonical."""
    a = np.asarray(a, dtype=np.uint32)
    b = np.asarray(b, dtype=np.uint32)
    with np.errstate(all="ignore"):
        total = a.view(np.float32) + b.view(np.float32)
    bits = total.view(np.uint32).copy()
    bits[np.isnan(total)] = CANONICAL_NAN
    return bits


def int32_add(a, b):
    a = np.asarray(a, dtype=np.uint64)
    b = np.asarray(b, dtype=np.uint64)
    return ((a + b) & 0xFFFFFFFF).astype(np.uint32)


def element_result(fp, kind, stored, data):
    """Result of one command on uint32 arrays of elements."""
    if kind == KIND_FIRST:
        return np.asarray(data, dtype=np.uint32).copy()
    if kind == KIND_KEEP:
        return np.asarray(stored, dtype=np.uint32).copy()
    if fp:
        return fp32_add(stored, data)
    return int32_add(stored, data)


def rtl_sources(lanes):
    rtl = os.path.join(REPOSITORY, "rtl")
    files = [os.path.join(rtl, "rce_pkg.sv")]
    for folder in ("lib", "slice"):
        path = os.path.join(rtl, folder)
        files += sorted(os.path.join(path, name) for name in os.listdir(path) if name.endswith(".sv"))
    models = os.path.join(REPOSITORY, "models")
    files += sorted(os.path.join(models, name) for name in os.listdir(models) if name.endswith(".sv"))
    files.append(os.path.join(rtl, "rce_slice.sv"))
    return files


def build_and_run(top, bench, build, lanes, plusargs, threads=2):
    """Build the bench with Verilator and run it; return its exit code and output."""
    if shutil.which("verilator") is None:
        print("FAIL: verilator not found")
        sys.exit(2)
    objects = os.path.join(build, "obj_%s_%d" % (top, lanes))
    command = [
        "verilator", "--binary", "--timing", "--assert", "-O2",
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT",
        "-j", str(threads), "--build-jobs", str(threads),
        "+define+RCE_LANES=%d" % lanes,
        "--top-module", top, "-Mdir", objects, "-o", top,
    ] + rtl_sources(lanes) + [bench]
    built = subprocess.run(command, capture_output=True, text=True)
    if built.returncode != 0:
        print(built.stdout[-4000:])
        print(built.stderr[-4000:])
        print("FAIL: build of %s returned %d" % (top, built.returncode))
        sys.exit(2)
    try:
        run = subprocess.run([os.path.join(objects, top)] + plusargs,
                             capture_output=True, text=True, timeout=1200)
    except subprocess.TimeoutExpired:
        print("FAIL: %s timed out" % top)
        sys.exit(2)
    return run.returncode, run.stdout + run.stderr
