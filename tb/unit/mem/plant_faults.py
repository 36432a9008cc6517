#!/usr/bin/env python3
# ============================================================================
# plant_faults.py   Planted memory-domain faults that the testbenches must catch
# ============================================================================

import concurrent.futures
import os
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
BUILD = pathlib.Path(os.environ.get("BUILD", ROOT / "build" / "mem")) / "faults"

# ============================================================================
# Faults: file, original text, planted text, testbench, options
# ============================================================================

FIFO_SLOW_READER = ["-Ptb_async_fifo.WR_PERIOD=8.0", "-Ptb_async_fifo.RD_PERIOD=20.0",
                    "-Ptb_async_fifo.SEED=9"]

FAULTS = [
    # A read-side reset clears only the read pointer and the writer is never
    # told, which is the one-sided reset of the design review.
    ("fifo_one_sided_clear", "rtl/common/async_fifo.sv",
     ["            if (rd_request_sync2) begin\n                wr_clearing <= 1'b1;\n                wr_running  <= 1'b0;",
      "        if (rd_acknowledging) begin\n            rd_bin       <= '0;",
      "        end else if (wr_clear_sync2) begin\n            rd_requesting    <= 1'b0;"],
     ["            if (1'b0) begin\n                wr_clearing <= 1'b1;\n                wr_running  <= 1'b0;",
      "        if (rd_acknowledging || rd_requesting) begin\n            rd_bin       <= '0;",
      "        end else if (wr_clear_sync2 || rd_requesting) begin\n            rd_requesting    <= 1'b0;"],
     "fifo", []),
    ("fifo_full_off_by_one", "rtl/common/async_fifo.sv",
     ["wr_full      <= (rd_bin_seen ^ pointer_t'(DEPTH)) == wr_bin_next;",
      "wr_full      <= (rd_bin_seen ^ pointer_t'(DEPTH)) == wr_bin;"],
     ["wr_full      <= wr_room_step == pointer_t'(-1);",
      "wr_full      <= wr_room_stay == pointer_t'(-1);"],
     "fifo", FIFO_SLOW_READER),
    ("engine_read_latency", "rtl/mem/sdram_engine.sv",
     "localparam int READ_PIPE     = CAS_LATENCY + 3;",
     "localparam int READ_PIPE     = CAS_LATENCY + 2;",
     "sdram", []),
    ("engine_trcd", "rtl/mem/sdram_engine.sv",
     "column_next[current_bank]    |= span(T_RCD);",
     "column_next[current_bank]    |= span(T_RCD - 1);",
     "sdram", []),
    ("writer_valid_wraps", "rtl/mem/capture_writer.sv",
     "valid_count == DEPTH ? DEPTH : valid_count + 1'b1;",
     "valid_count == DEPTH ? '0 : valid_count + 1'b1;",
     "sdram", []),
    # The engine takes a request again before its late grant has reached
    # the client, which the arbiter assertion must catch.
    ("engine_take_twice", "rtl/mem/sdram_engine.sv",
     "assign request_take = initialised && !current_valid && request_valid;",
     "assign request_take = initialised && !(current_valid && current_decoded) && request_valid;",
     "sdram", []),
    ("refresh_interval_setting", "rtl/mem/sdram_ctrl.sv",
     "parameter int REFRESH_INTERVAL = 768,",
     "parameter int REFRESH_INTERVAL = 800,",
     "sdram", []),
]

SOURCES = ["rtl/common/async_fifo.sv", "rtl/mem/capture_source.sv", "rtl/mem/sdram_engine.sv",
           "rtl/mem/capture_writer.sv", "rtl/mem/map_writer.sv", "rtl/mem/frame_reader.sv",
           "rtl/mem/sdram_test.sv", "rtl/mem/sdram_ctrl.sv"]
IO = ["tb/prims/BB.sv", "tb/prims/IFS1P3DX.sv", "tb/prims/ODDRX1F.sv", "tb/prims/OFS1P3BX.sv",
      "tb/prims/OFS1P3DX.sv", "rtl/io/clock_forward.sv", "rtl/io/sdram_io.sv",
      "rtl/common/cdc_sync.sv", "rtl/common/cdc_reset.sv", "rtl/common/cdc_pulse.sv"]


def run(name, path, original, planted, bench, options):
    folder = BUILD / name
    folder.mkdir(parents=True, exist_ok=True)
    text = (ROOT / path).read_text()
    originals = original if isinstance(original, list) else [original]
    planteds = planted if isinstance(planted, list) else [planted]
    for before, after in zip(originals, planteds):
        if text.count(before) != 1:
            print(f"{name}: original text not found once in {path}")
            return False
        text = text.replace(before, after)
    mutant = folder / pathlib.Path(path).name
    mutant.write_text(text)
    files = [str(mutant) if s == path else str(ROOT / s) for s in SOURCES]

    if bench == "fifo":
        binary = folder / "tb.vvp"
        subprocess.run(["iverilog", "-g2012", "-o", str(binary), "-s", "tb_async_fifo", *options,
                        str(ROOT / "tb/unit/mem/tb_async_fifo.sv"), str(ROOT / "tb/sim/gray_code_check.sv"),
                        files[0]], check=True)
        command = ["vvp", "-n", str(binary)]
    else:
        subprocess.run(["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-j", "2", "-O2",
                        "--top-module", "tb_sdram_ctrl", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                        "--Mdir", str(folder / "obj"), "-o", "tb",
                        *[str(ROOT / s) for s in IO], *files,
                        str(ROOT / "tb/unit/mem/sdram_stub.sv"),
                        str(ROOT / "tb/unit/mem/tb_sdram_ctrl.sv")],
                       check=True, stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
        command = [str(folder / "obj" / "tb")]

    result = subprocess.run(command, capture_output=True, text=True, timeout=1800)
    lines = result.stdout.splitlines()
    passed = "PASS" in lines
    lines += result.stderr.splitlines()
    first = next((l for l in lines if "ERROR" in l or "%Error" in l or "FATAL" in l or l.startswith("FAIL")), "no error line")
    print(f"{name}: {'NOT CAUGHT' if passed else 'caught'}: {first}")
    return not passed


with concurrent.futures.ThreadPoolExecutor(int(os.environ.get("FAULT_JOBS", 4))) as pool:
    caught = list(pool.map(lambda fault: run(*fault), FAULTS))
sys.exit(0 if all(caught) else 1)
