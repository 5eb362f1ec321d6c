class Geometry:
    def __init__(self, width, height, ctb_log2, column_starts=(0,), row_starts=(0,)):
        self.width = width
        self.height = height
        self.ctb_log2 = ctb_log2
        self.ctb_size = 1 << ctb_log2
        self.width_ctbs = -(-width // self.ctb_size)
        self.height_ctbs = -(-height // self.ctb_size)
        self.count = self.width_ctbs * self.height_ctbs
        column_starts = list(column_starts)
        row_starts = list(row_starts)
        for starts, limit in ((column_starts, self.width_ctbs), (row_starts, self.height_ctbs)):
            if starts[0] != 0 or starts[-1] >= limit or any(b <= a for a, b in zip(starts, starts[1:])):
                raise ValueError(f"tile boundaries {starts} do not fit {limit} CTBs")
        self.column_bounds = column_starts + [self.width_ctbs]
        self.row_bounds = row_starts + [self.height_ctbs]
        self.tile_columns = len(column_starts)
        self.tile_rows = len(row_starts)

        tile_column_of = []
        for tile in range(self.tile_columns):
            tile_column_of += [tile] * (self.column_bounds[tile + 1] - self.column_bounds[tile])
        tile_row_of = []
        for tile in range(self.tile_rows):
            tile_row_of += [tile] * (self.row_bounds[tile + 1] - self.row_bounds[tile])
        self.tile_column_of = tile_column_of
        self.tile_row_of = tile_row_of

        # Tile scan: tiles in raster order, CTBs in raster order inside each tile
        self.ts_to_rs = []
        self.tile_id = []
        for tile_row in range(self.tile_rows):
            for tile_column in range(self.tile_columns):
                for row in range(self.row_bounds[tile_row], self.row_bounds[tile_row + 1]):
                    for column in range(self.column_bounds[tile_column], self.column_bounds[tile_column + 1]):
                        self.ts_to_rs.append(row * self.width_ctbs + column)
                        self.tile_id.append(tile_row * self.tile_columns + tile_column)
        self.rs_to_ts = [0] * self.count
        for ts, rs in enumerate(self.ts_to_rs):
            self.rs_to_ts[rs] = ts

    def column_row(self, ts):
        rs = self.ts_to_rs[ts]
        return rs % self.width_ctbs, rs // self.width_ctbs

    def tile_first_column(self, column):
        return self.column_bounds[self.tile_column_of[column]]

    def first_in_tile(self, ts):
        return ts == 0 or self.tile_id[ts] != self.tile_id[ts - 1]

    def row_start_in_tile(self, ts):
        column, _ = self.column_row(ts)
        return column == self.tile_first_column(column)

    def wpp_storage_after(self, ts):
        """WPP storage condition of ITU-T H.265, clause 9.3.1, after the CTU at ts."""
        rs = self.ts_to_rs[ts]
        if rs % self.width_ctbs == 1:
            return True
        return rs > 1 and self.tile_id[ts] != self.tile_id[self.rs_to_ts[rs - 2]]

    def ts_of_sample(self, x, y):
        """Tile-scan address of the CTB holding luma sample (x, y), or None outside the picture."""
        if x < 0 or y < 0 or x >= self.width or y >= self.height:
            return None
        return self.rs_to_ts[(y >> self.ctb_log2) * self.width_ctbs + (x >> self.ctb_log2)]


class Availability:
    """Neighbour availability of ITU-T H.265, clause 6.4.1, for left, above and
    above-right neighbours, which always precede the current block in z-scan
    order when they lie in the same slice and tile."""

    def __init__(self, geometry, slice_address):
        self.geometry = geometry
        self.slice_address = slice_address
        self.current = 0

    def __call__(self, x, y):
        ts = self.geometry.ts_of_sample(x, y)
        if ts is None:
            return False
        return (self.slice_address <= ts <= self.current
                and self.geometry.tile_id[ts] == self.geometry.tile_id[self.current])
