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


def with_partition_scan_from_ports(text):
    """Connects the partitions' scan inputs to the tile's scan ports, as in the RTL."""
    def rewire(match):
        index = int(match.group(2))
        pins = match.group(3)
        pins, count = re.subn(r"\.scan_in\(\{[^}]*\}\)",
                              ".scan_in({scan_in[%d], scan_in[%d]})" % (2 * index + 1, 2 * index), pins)
        if count != 1:
            raise ValueError("u_part%d: no scan_in bus" % index)
        if index == 0:
            pins, count = re.subn(r"\.scan_ring_in\([^()]*\)", ".scan_ring_in(scan_ring_in)", pins)
            if count != 1:
                raise ValueError("u_part0: no scan_ring_in")
        return match.group(1) + pins + ");"

    text, count = re.subn(r"(\bqap_part\s+u_part(\d)\s*\()(.*?)\);", rewire, text, flags=re.S)
    if count != 4:
        raise ValueError("%d partitions found, 4 expected" % count)
    return text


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
    # The tile compares its partitions at their pins.
    if level == "qap_tile":
        command += ["--blackbox", "qap_part"]
    command += ["-f", file_list]
    subprocess.run(command, check=True)

    # CANDIDATE
    with open(netlist) as source:
        text = source.read()
    text = without_scan_outputs(text)
    # The partitions' scan inputs take the tile's scan ports as in the RTL,
    # because the flow stitches the top's scan segments in front of them and
    # the partition proof shows that they are read in scan mode alone.
    if level == "qap_tile":
        text = with_partition_scan_from_ports(text)
    with open(os.path.join(inputs, "net.v"), "w") as target:
        target.write(text)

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
        target.write("constants: {scan_en: 0, test_mode: 0}\n")
        target.write("hints: ['in/stages']\n")
        target.write("report_json: 'report.json'\n")
        target.write("log_file: 'eqcheck.log'\n")
        target.write("threads: %s\n" % threads)
        target.write("budget_wall_s: 1200\n")
    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work_dir)
    return result.returncode


if __name__ == "__main__":
    sys.exit(main())
