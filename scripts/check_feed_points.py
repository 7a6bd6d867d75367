#!/usr/bin/env python3

import argparse
import json
import re
import sys
import tomllib

TOLERANCE = 0.005   # um in x and y
FEED_LINE = re.compile(r'power grid: feed points of (\S+): (.*)')


class CannotRun(Exception):
    pass


def point(value, where):
    """A feed point as (layer, x, y), from a list of a layer name and two coordinates in um."""
    if (not isinstance(value, list) or len(value) != 3 or not isinstance(value[0], str)
            or not all(isinstance(number, (int, float)) and not isinstance(number, bool) for number in value[1:])):
        raise CannotRun('%s holds %s, not [LAYER, X, Y]' % (where, json.dumps(value)))
    return (value[0], float(value[1]), float(value[2]))


def read_log(path):
    feeds = {}
    with open(path) as log:
        for number, line in enumerate(log, 1):
            if not line.startswith('power grid: feed points'):
                continue
            where = '%s line %d' % (path, number)
            match = FEED_LINE.fullmatch(line.strip())
            try:
                values = json.loads('[%s]' % match.group(2)) if match else None
            except json.JSONDecodeError:
                values = None
            if not values:
                raise CannotRun('unparsed line in %s: %s' % (where, line.strip()))
            if match.group(1) in feeds:
                raise CannotRun('%s prints the feed points of %s a second time' % (where, match.group(1)))
            feeds[match.group(1)] = [point(value, where) for value in values]
    return feeds


def read_sources(path):
    with open(path, 'rb') as text:
        power = tomllib.load(text).get('power')
    if not isinstance(power, dict) or not isinstance(power.get('sources'), dict) or not power['sources']:
        raise CannotRun('%s has no sources in its [power] table' % path)
    sources = {}
    for net, values in power['sources'].items():
        where = '%s [power] sources.%s' % (path, net)
        if not isinstance(values, list) or not values:
            raise CannotRun('%s is not a list of points' % where)
        sources[net] = [point(value, where) for value in values]
    return sources


def missing(points, others):
    """The points that no other point matches in layer and, to the tolerance, in both coordinates."""
    return [(layer, x, y) for layer, x, y in points
            if not any(layer == other[0] and abs(x - other[1]) <= TOLERANCE and abs(y - other[2]) <= TOLERANCE
                       for other in others)]


def text(feed):
    return '%s (%.10g, %.10g)' % feed


def main():
    parser = argparse.ArgumentParser(description='Compare the feed points that the power grid stage prints with '
                                                 'the supply sources of the sign-off configuration.')
    parser.add_argument('--log', required=True, help='log of the power grid stage')
    parser.add_argument('--config', required=True, help='sign-off configuration with a [power] table')
    arguments = parser.parse_args()

    feeds = read_log(arguments.log)
    sources = read_sources(arguments.config)
    for net in sorted(set(feeds) | set(sources)):
        if net not in feeds:
            raise CannotRun('no feed point line of %s in %s' % (net, arguments.log))
        if net not in sources:
            raise CannotRun('no [power] sources.%s in %s' % (net, arguments.config))

    faults = []
    for net in sorted(feeds):
        for feed in missing(feeds[net], sources[net]):
            faults.append('%s: feed point %s of the power grid is not a sign-off source' % (net, text(feed)))
        for source in missing(sources[net], feeds[net]):
            faults.append('%s: sign-off source %s is not a feed point of the power grid' % (net, text(source)))
    for fault in faults:
        print('FAILED ' + fault)
    if faults:
        print('feed point check: %d faults' % len(faults))
        return 1
    print('feed point check: passed, the sign-off sources are the feed points of the power grid (%s)'
          % ', '.join('%s %d' % (net, len(set(feeds[net]))) for net in sorted(feeds)))
    return 0


if __name__ == '__main__':
    try:
        sys.exit(main())
    except Exception as error:
        print('feed point check: could not run: %s: %s' % (type(error).__name__, error))
        sys.exit(2)
