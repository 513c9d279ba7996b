# Placed shapes of a cell's pins


# A box of the master's coordinates, placed with the cell's origin and orientation
def placed(inst, x0, y0, x1, y1):
    origin_x, origin_y = inst.getOrigin()
    sign_x, sign_y = {"R0": (1, 1), "MX": (1, -1), "MY": (-1, 1), "R180": (-1, -1)}[inst.getOrient()]
    xs = sorted((origin_x + sign_x * x0, origin_x + sign_x * x1))
    ys = sorted((origin_y + sign_y * y0, origin_y + sign_y * y1))
    return (xs[0], ys[0], xs[1], ys[1])


# Access points are stored in the master's coordinates
def point_of(access_point):
    location = access_point.getPoint()
    return (location.x(), location.y()) if hasattr(location, "x") else tuple(location)
