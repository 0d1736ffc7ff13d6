import argparse
import json
import sys

EXPECTED = {
    "equivalent": (0, "EQUIVALENT", "is equivalent to the rtl"),
    "different": (1, "NOT-EQUIVALENT", "differs from the rtl"),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("exit_code", type=int)
    parser.add_argument("--expect", choices=sorted(EXPECTED), default="equivalent")
    parser.add_argument("--netlist", required=True)
    options = parser.parse_args()

    try:
        with open(options.report) as file:
            report = json.load(file)
        verdict = report["verdict"]
        resources = report["resources"]
        assumes = report["assumes"]
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL: {options.netlist}: eqcheck exit {options.exit_code}, no readable report ({error})")
        return 1

    print(f"netlist     {options.netlist}")
    print(f"verdict     {verdict} (exit {options.exit_code})")
    print(f"wall        {resources['wall_s']:.0f} s")
    print(f"peak memory {resources['peak_rss_mb'] / 1024:.1f} GB")
    for assumption in assumes:
        print(f"assumes     {assumption}")
    if verdict != "EQUIVALENT":
        print(f"why         {report.get('why', '')}")

    code, word, claim = EXPECTED[options.expect]
    if options.exit_code == code and verdict == word:
        print(f"PASS: {options.netlist} {claim}")
        return 0
    print(f"FAIL: expected that {options.netlist} {claim}, eqcheck said {verdict} (exit {options.exit_code})")
    return 1


sys.exit(main())
