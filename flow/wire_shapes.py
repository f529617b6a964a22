import odb


def wire_shapes(wire):
    """Every segment and via of a routed wire, as shapes."""
    paths = odb.dbWirePathItr()
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    paths.begin(wire)
    while paths.getNextPath(path):
        while paths.getNextShape(item):
            yield item.shape


def wire_patches(wire):
    """The patch rectangles of a routed wire as layer and box, which the path iterator
    leaves out. Each one is drawn from the point before it."""
    offsets = [index for index in range(wire.length()) if wire.getOpcode(index) & 0x1F == 14]
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    point = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode == odb.dbWireDecoder.POINT:
            point = decoder.getPoint()
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            point = decoder.getPoint_ext()[:2]
        elif opcode == odb.dbWireDecoder.RECT:
            index = offsets.pop(0)
            left, bottom, right, top = (wire.getData(index + offset) for offset in range(4))
            yield decoder.getLayer(), (point[0] + left, point[1] + bottom, point[0] + right, point[1] + top)
