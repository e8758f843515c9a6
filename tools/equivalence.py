import glob
import os
import re
import subprocess
import sys

SCAN_OUTPUTS = ["scan_out", "scan_ring_out"]
CLOCKS = ["clk", "ring_clk"]
MACRO_LIBS = ["fakeregfile_128x64.lib", "fakeram7_64x256.lib"]


def without_scan_outputs(text):
    """Turns the scan outputs of the netlist into plain wires."""
    header_end = text.index(");")
    header = text[:header_end]
    body = text[header_end:]
    for port in SCAN_OUTPUTS:
        header = re.sub(r"\s*\b%s\b\s*,|,\s*\b%s\b\s*$" % (port, port), "", header)
        body = re.sub(r"\boutput(\s+\[[^\]]+\])?\s+%s;" % port, r"wire\1 %s;" % port, body)
    return header + body


def main():
    level, file_list, netlist, stages, work_dir, threads = sys.argv[1:7]
    platform = os.environ["PLATFORM_DIR"]
    work_dir = os.path.realpath(work_dir)
    inputs = os.path.join(work_dir, "in")
    os.makedirs(inputs, exist_ok=True)

    libs = sorted(glob.glob(os.path.join(platform, "lib/NLDM/asap7sc7p5t_*VT_SS_nldm_2*.lib*")))
    libs += [os.path.join(platform, "lib/NLDM", name) for name in MACRO_LIBS]

    # REFERENCE
    reference = os.path.join(inputs, "ref.v")
    command = ["gatesyn", "ref", "--top", level, "-o", reference, "--findings", reference + ".found"]
    for lib in libs:
        command += ["--lib", lib]
    for port in SCAN_OUTPUTS:
        command += ["--remove-port", port]
    command += ["-f", file_list]
    subprocess.run(command, check=True)

    # CANDIDATE
    with open(netlist) as source:
        text = source.read()
    with open(os.path.join(inputs, "net.v"), "w") as target:
        target.write(without_scan_outputs(text))

    # The synthesis stages guide the search; they must lie below the work folder.
    stage_copy = os.path.join(inputs, "stages")
    subprocess.run(["rm", "-rf", stage_copy], check=True)
    subprocess.run(["cp", "-r", stages, stage_copy], check=True)

    # JOB
    # Several clocks need control_rule off, so glitches and crossings are not
    # checked here. Scan enable is held at 0, the functional mode.
    job = os.path.join(work_dir, "job.yaml")
    quoted_libs = ", ".join("'%s'" % lib for lib in libs)
    with open(job, "w") as target:
        target.write("input_paths:\n")
        target.write("  - ['in/ref.v', 'in/ref.v.boxes']\n")
        target.write("  - ['in/net.v', 'in/ref.v.boxes']\n")
        target.write("verilog_design1_top: '%s'\n" % level)
        target.write("verilog_design2_top: '%s'\n" % level)
        target.write("liberty_files: [%s]\n" % quoted_libs)
        target.write("mode: replace\n")
        target.write("golden_x: free\n")
        target.write("coarse_cells: true\n")
        target.write("clock: [%s]\n" % ", ".join("'%s'" % clock for clock in CLOCKS))
        target.write("control_rule: off\n")
        target.write("constants: {scan_en: 0}\n")
        target.write("hints: ['in/stages']\n")
        target.write("report_json: 'report.json'\n")
        target.write("log_file: 'eqcheck.log'\n")
        target.write("threads: %s\n" % threads)
        target.write("budget_wall_s: 1200\n")
    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work_dir)
    return result.returncode


if __name__ == "__main__":
    sys.exit(main())
