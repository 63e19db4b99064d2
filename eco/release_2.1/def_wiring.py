"""DEF wiring of regular nets: read, turned into special wiring, or picked out."""
import re
import sys

NET_START = re.compile(r'^    - (\S+) ', re.M)
TOKEN = re.compile(r'\(|\)|[^\s()]+')


def fail(message):
    sys.exit(f'ECO WIRING FAIL {message}')


def section(text, name):
    start = re.search(rf'^{name} (\d+) ;\n', text, re.M)
    end = re.search(rf'^END {name}\n', text, re.M)
    if not start or not end:
        fail(f'no {name} section')
    return start, end


def net_entries(text):
    """The NETS section's entries by name, each from '- name' to its ';'."""
    start, end = section(text, 'NETS')
    body = text[start.end():end.start()]
    entries = {}
    order = []
    for chunk in re.split(r'(?<=;)\n', body):
        if not chunk.strip():
            continue
        match = NET_START.match(chunk)
        if not match:
            fail(f'unread NETS entry: {chunk[:80]}')
        entries[match.group(1)] = chunk
        order.append(match.group(1))
    return start, end, order, entries


def split_entry(entry):
    """Connections and properties, and the routing from '+ ROUTED' on."""
    index = entry.find('+ ROUTED')
    if index < 0:
        return entry.rstrip().rstrip(';').rstrip(), ''
    return entry[:index].rstrip(), entry[index:].rstrip().rstrip(';').rstrip()


def paths(routing):
    """Each path: its layer and its items, points (x, y, extension or None),
    vias and patch rectangles, in the order written."""
    tokens = TOKEN.findall(routing)
    result = []
    index = 0
    while index < len(tokens):
        word = tokens[index]
        if word in ('+', 'ROUTED', 'NEW'):
            index += 1
            continue
        if not re.match(r'^[A-Za-z]', word):
            fail(f'unread wiring token {word}')
        path = {'layer': word, 'items': []}
        index += 1
        last = None
        while index < len(tokens) and tokens[index] not in ('NEW', '+'):
            word = tokens[index]
            if word == '(':
                close = tokens.index(')', index)
                values = tokens[index + 1:close]
                if len(values) not in (2, 3):
                    fail(f'unread point {values}')
                x = last[0] if values[0] == '*' else int(values[0])
                y = last[1] if values[1] == '*' else int(values[1])
                extension = int(values[2]) if len(values) == 3 else None
                last = (x, y)
                path['items'].append(('point', x, y, extension))
                index = close + 1
            elif word == 'RECT':
                if tokens[index + 1] != '(' or tokens[index + 6] != ')':
                    fail('unread RECT')
                path['items'].append(('rect', *[int(value) for value in tokens[index + 2:index + 6]]))
                index += 7
            elif word in ('MASK', 'TAPER', 'TAPERRULE', 'STYLE', 'VIRTUAL'):
                fail(f'wiring keyword {word} is not handled')
            else:
                path['items'].append(('via', word))
                index += 1
        result.append(path)
    return result


def tech_widths_and_vias(lef_text):
    widths = {}
    via_layers = {}
    for match in re.finditer(r'^LAYER (\S+)\n(.*?)^END \1', lef_text, re.M | re.S):
        body = match.group(2)
        if re.search(r'^\s*TYPE\s+ROUTING', body, re.M):
            width = re.search(r'^\s*WIDTH\s+([\d.]+)\s*;', body, re.M)
            widths[match.group(1)] = round(float(width.group(1)) * 1000)
    for match in re.finditer(r'^VIA\s+(\S+)[^\n]*\n(.*?)^\s*END \1', lef_text, re.M | re.S | re.I):
        via_layers[match.group(1)] = re.findall(r'^\s*LAYER (\S+) ;', match.group(2), re.M)
    return widths, via_layers


def block_via_layers(def_text):
    layers = {}
    for match in re.finditer(r'^    - (\S+) .*?\+ LAYERS (\S+) (\S+) (\S+)', def_text, re.M):
        layers[match.group(1)] = [match.group(2), match.group(3), match.group(4)]
    return layers


def special_wiring(path_list, widths, via_layers):
    """Rectangles and vias that draw the regular wiring exactly: a segment
    runs half its width past each end unless the point gives an extension."""
    rects = []
    vias = []
    for path in path_list:
        layer = path['layer']
        previous = None
        for item in path['items']:
            if item[0] == 'point':
                if previous is not None:
                    width = widths[layer]
                    half = width // 2
                    (x1, y1, e1), (x2, y2, e2) = previous[1:], item[1:]
                    e1 = half if e1 is None else e1
                    e2 = half if e2 is None else e2
                    if y1 == y2:
                        (x1, e1), (x2, e2) = sorted([(x1, e1), (x2, e2)])
                        rects.append((layer, x1 - e1, y1 - half, x2 + e2, y1 + half))
                    elif x1 == x2:
                        (y1, e1), (y2, e2) = sorted([(y1, e1), (y2, e2)])
                        rects.append((layer, x1 - half, y1 - e1, x1 + half, y2 + e2))
                    else:
                        fail(f'diagonal segment on {layer}')
                previous = item
            elif item[0] == 'via':
                if previous is None:
                    fail(f'via {item[1]} without a point')
                vias.append((layer, previous[1], previous[2], item[1]))
                layers = via_layers.get(item[1])
                if not layers:
                    fail(f'unknown via {item[1]}')
                routing = [name for name in layers if name in widths]
                if layer not in routing or len(routing) != 2:
                    fail(f'via {item[1]} does not join {layer}')
                layer = routing[1] if routing[0] == layer else routing[0]
                previous = ('point', previous[1], previous[2], None)
            elif item[0] == 'rect':
                if previous is None:
                    fail('patch without a point')
                x, y = previous[1], previous[2]
                rects.append((layer, x + item[1], y + item[2], x + item[3], y + item[4]))
    return rects, vias


def to_special(def_text, lef_text, keep_regular):
    """Moves every routed net but those kept regular into SPECIALNETS, drawn
    with the same shapes, so that the router holds them as they are."""
    widths, via_layers = tech_widths_and_vias(lef_text)
    via_layers.update(block_via_layers(def_text))
    start, end, order, entries = net_entries(def_text)
    regular = []
    special = []
    for name in order:
        head, routing = split_entry(entries[name])
        if name in keep_regular or not routing:
            regular.append(entries[name])
            continue
        rects, vias = special_wiring(paths(routing), widths, via_layers)
        lines = [head]
        for layer, x1, y1, x2, y2 in rects:
            lines.append(f'      + RECT {layer} ( {x1} {y1} ) ( {x2} {y2} )')
        for index, (layer, x, y, via) in enumerate(vias):
            keyword = '+ ROUTED' if index == 0 else 'NEW'
            lines.append(f'      {keyword} {layer} 0 ( {x} {y} ) {via}')
        special.append('\n'.join(lines) + ' ;')
    text = def_text[:start.start()] + f'NETS {len(regular)} ;\n' + '\n'.join(regular) + '\n' + def_text[end.start():]
    special_start, special_end = section(text, 'SPECIALNETS')
    count = int(special_start.group(1)) + len(special)
    body = text[special_start.end():special_end.start()]
    return (text[:special_start.start()] + f'SPECIALNETS {count} ;\n' + body
            + '\n'.join(special) + '\n' + text[special_end.start():]), len(special)


def routing_of(def_text, names):
    _, _, _, entries = net_entries(def_text)
    result = {}
    for name in names:
        if name not in entries:
            fail(f'net {name} is not in the routed DEF')
        _, routing = split_entry(entries[name])
        if not routing:
            fail(f'net {name} is not routed')
        result[name] = paths(routing)
    return result


if __name__ == '__main__':
    source, lef, kept, output = sys.argv[1:5]
    names = set(open(kept).read().split())
    converted, count = to_special(open(source).read(), open(lef).read(), names)
    open(output, 'w').write(converted)
    print(f'ECO wiring: {count} nets held as special wiring, {len(names)} left to route')
