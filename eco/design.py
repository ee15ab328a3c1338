"""Write the design description of release 1.2: the patched copy's sources, named from the project's root."""

import argparse
import json
import os


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--source", required=True, help="folder of the patched copy")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(os.path.join(arguments.source, "design.json")) as file:
        design = json.load(file)

    # Sources of the copy move under its folder; test data, specification, model and the
    # flow's settings stay the project's own.
    def moved(paths):
        return [os.path.join(arguments.source, path) for path in paths]

    design["files"] = moved(design["files"])
    design["inc"] = moved(design["inc"])
    design["bench"]["files"] = moved(design["bench"]["files"])
    design["bench"]["inc"] = moved(design["bench"]["inc"])
    for path in design["files"] + design["bench"]["files"]:
        if not os.path.exists(path):
            raise SystemExit(f"{path} is missing from the patched copy")

    with open(arguments.out, "w") as file:
        json.dump(design, file, indent=2)
        file.write("\n")


if __name__ == "__main__":
    main()
