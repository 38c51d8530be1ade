#!/usr/bin/env python3
"""Check that sign-off configurations of one level read the same [power] table.

Usage: python3 scripts/power_sources_check.py CONFIG CONFIG [CONFIG ...]
"""

import sys
import tomllib
from collections import Counter
from pathlib import Path

failures = []


def result(name, passed, text):
    print(f"{'PASS' if passed else 'FAIL':5s} {name:28s} {text}")
    if not passed:
        failures.append(name)


def finish():
    if failures:
        print(f"power sources check: FAIL, {len(failures)} failed")
        return 1
    print("power sources check: PASS")
    return 0


class ConfigError(Exception):
    pass


# Reads a configuration with its includes, as sign-off does: paths from the project's root,
# and a key set in two files only if both give it the same value.
def read_power(path, chain=()):
    if path in chain:
        raise ConfigError(f"{path} includes itself through {' -> '.join(chain)}")
    if not Path(path).is_file():
        raise ConfigError(f"{path} is missing" + (f" (included by {chain[-1]})" if chain else ""))
    try:
        data = tomllib.loads(Path(path).read_text())
    except (tomllib.TOMLDecodeError, UnicodeDecodeError) as error:
        raise ConfigError(f"{path} cannot be read: {error}")

    includes = data.get("include", [])
    if isinstance(includes, str):
        includes = [includes]
    if not isinstance(includes, list) or not all(isinstance(entry, str) for entry in includes):
        raise ConfigError(f"{path}: include is neither a path nor a list of paths")

    power = {}
    origin = {}
    for entry in includes:
        if "$" in entry:
            raise ConfigError(f"{path}: include {entry} holds a variable, which this check does not expand")
        merge(power, origin, *read_power(entry, chain + (path,)))
    own = data.get("power", {})
    if not isinstance(own, dict):
        raise ConfigError(f"{path}: power is not a table")
    merge(power, origin, flatten(own), {key: path for key in flatten(own)})
    return power, origin


def flatten(table, prefix=""):
    flat = {}
    for key, value in table.items():
        if isinstance(value, dict):
            flat.update(flatten(value, f"{prefix}{key}."))
        else:
            flat[f"{prefix}{key}"] = value
    return flat


def merge(power, origin, more, more_origin):
    for key, value in more.items():
        if key in power and power[key] != value:
            raise ConfigError(f"power.{key} is set to different values in {origin[key]} and {more_origin[key]}")
        power[key] = value
        origin.setdefault(key, more_origin[key])


def points(config, power, origin):
    sources = {key.split(".", 1)[1]: value for key, value in power.items() if key.startswith("sources.")}
    if not sources:
        raise ConfigError(f"{config} has no power.sources")
    for net, listed in sources.items():
        if not isinstance(listed, list) or not listed:
            raise ConfigError(f"{origin['sources.' + net]}: power.sources.{net} is not a list of points")
        for point in listed:
            if (not isinstance(point, list) or len(point) != 3 or not isinstance(point[0], str)
                    or not all(isinstance(value, (int, float)) for value in point[1:])):
                raise ConfigError(f"{origin['sources.' + net]}: power.sources.{net} holds {point!r}, not [layer, x, y]")
    return {net: Counter((point[0], float(point[1]), float(point[2])) for point in listed)
            for net, listed in sources.items()}


def describe(point):
    return f"{point[0]} {point[1]:.3f} {point[2]:.3f}"


def summary(nets, origin):
    files = sorted({origin["sources." + net] for net in nets})
    counts = ", ".join(f"{net} {sum(counter.values())} points up to y = {max(point[2] for point in counter):.3f}"
                       for net, counter in sorted(nets.items()))
    return f"{counts}, from {' and '.join(files)}"


def compare(reference, nets, reference_nets):
    problems = []
    for net in sorted(set(reference_nets) | set(nets)):
        if net not in nets:
            problems.append(f"no points for {net}")
            continue
        if net not in reference_nets:
            problems.append(f"{net} is not fed in {reference}")
            continue
        here = nets[net] - reference_nets[net]
        there = reference_nets[net] - nets[net]
        if here or there:
            text = f"{net} {sum(nets[net].values())} points against {sum(reference_nets[net].values())}"
            if here:
                text += f", {sum(here.values())} only here (such as {describe(next(iter(here)))})"
            if there:
                text += f", {sum(there.values())} only in {reference} (such as {describe(next(iter(there)))})"
            problems.append(text)
    return problems


def main():
    if len(sys.argv) < 3:
        raise SystemExit(__doc__)
    configs = sys.argv[1:]

    read = {}
    for config in configs:
        try:
            power, origin = read_power(config)
            read[config] = (power, origin, points(config, power, origin))
        except ConfigError as error:
            result(config, False, str(error))
    if len(read) < len(configs):
        return finish()

    # Every configuration against the first
    reference = configs[0]
    reference_power, reference_origin, reference_nets = read[reference]
    result(reference, True, summary(reference_nets, reference_origin))
    for config in configs[1:]:
        power, origin, nets = read[config]
        problems = compare(reference, nets, reference_nets)
        others = sorted(key for key in set(power) | set(reference_power)
                        if not key.startswith("sources.") and power.get(key) != reference_power.get(key))
        problems += [f"power.{key} is {power.get(key)!r} here and {reference_power.get(key)!r} there" for key in others]
        result(config, not problems, "; ".join(problems) if problems
               else f"same as {reference}: {summary(nets, origin)}")
    return finish()


if __name__ == "__main__":
    sys.exit(main())
