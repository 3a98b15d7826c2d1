# nextpnr pre-place hook: binds every shell cell to its bel in the dump named
# by SHELL_LOCK (written by flow/shell_place_dump.py on the reference run)
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from shell_place_dump import CONSTANT_CELLS, ShellError, classify, connections, mixed_clusters, read_placement, shell_keys


def lock(ctx, path):
    placement = read_placement(path)
    side, members = classify(ctx)
    keys = shell_keys(ctx, side, members)
    cells = {key: name for name, key in keys.items()}
    bels = set(ctx.getBels())
    errors = []

    # every listed cell, and nothing else of the shell
    missing = sorted(key for key in placement if key not in cells)
    for key in missing:
        if key in side:
            errors.append(f"{key} is in the dump, but here it is a {side[key]} cell")
        else:
            errors.append(f"{key} is in the dump but not in this design")
    for key in sorted(key for key in cells if key not in placement):
        errors.append(f"shell cell {cells[key]} is not in the dump")

    # clusters that cross the boundary
    problems = mixed_clusters(ctx, side, members)
    errors.extend(problems)

    # bels, where a shell cell that the packer bound is moved below
    locked = set(cells.values())
    targets = []
    for key, bel in sorted(placement.items()):
        if key not in cells:
            continue
        cell = ctx.cells[cells[key]]
        if bel not in bels:
            errors.append(f"{cell.name}: {bel} is not a bel of this device")
            continue
        if ctx.getBelType(bel) != cell.type:
            errors.append(f"{cell.name} is a {cell.type}, but {bel} is a {ctx.getBelType(bel)}")
            continue
        constrained = str(cell.attrs["BEL"]) if "BEL" in cell.attrs else None
        if constrained is not None and constrained != bel:
            errors.append(f"{cell.name} is constrained to {constrained}, but the dump has {bel}")
            continue
        holder = ctx.getBoundBelCell(bel)
        if holder is not None and holder.name not in locked:
            errors.append(f"{bel} for {cell.name} is taken by {holder.name}")
            continue
        targets.append((cell, bel))

    # A constant driver that the packer paired with a shell flip-flop stays the
    # root of the pair after the flip-flop moves to M below, and the placer
    # moves a pair with its root, locked flip-flop included. The driver is
    # locked beside the flip-flop, or on the nearest empty slice where the
    # reference put a shell LUT there.
    bel_of = {cell.name: bel for cell, bel in targets}
    taken = {bel: cell.name for cell, bel in targets}
    constants = 0
    apart = 0
    for name in CONSTANT_CELLS:
        if name not in ctx.cells:
            continue
        partners = [member for member in members[name] if member != name]
        if not any(side[member] == "shell" for member in partners):
            continue
        if len(partners) != 1 or ctx.cells[partners[0]].type != "TRELLIS_FF" or partners[0] not in bel_of:
            errors.append(f"{name} is paired with {', '.join(partners)}, which is not one locked shell flip-flop")
            continue
        bel = bel_of[partners[0]].replace(".FF", ".K")
        if bel in taken:
            beside = taken[bel]
            bel = free_lut(ctx, bel, set(placement.values()) | set(taken), bels)
            if bel is None:
                errors.append(f"{name} is paired with {partners[0]}, the dump puts {beside} beside it, "
                              f"and no empty slice near it is left for {name}")
                continue
            apart += 1
        else:
            holder = ctx.getBoundBelCell(bel)
            if holder is not None and holder.name not in locked:
                errors.append(f"{bel} for {name} beside {partners[0]} is taken by {holder.name}")
                continue
            constants += 1
        targets.append((ctx.cells[name], bel))
        taken[bel] = name

    if errors:
        raise ShellError(f"shell_lock: {len(errors)} problems with {path}:\n  " + "\n  ".join(errors))

    # The packer pairs a flip-flop with the LUT on its D input in the order in
    # which it meets the cells, and that order changes with the core. A
    # flip-flop that the reference placed away from its LUT is moved to the
    # M input here, as the packer does with a flip-flop that it cannot pair.
    bel_of = {cell.name: bel for cell, bel in targets}
    rewired = 0
    for cell, bel in targets:
        ports = connections(cell)
        if cell.type != "TRELLIS_FF" or "DI" not in ports:
            continue
        driver = ports["DI"].driver.cell
        if slot(bel_of.get(driver.name)) == bel:
            continue
        net = ports["DI"]
        ctx.disconnectPort(cell.name, "DI")
        if "M" not in cell.ports:
            cell.addInput("M")
        ctx.connectPort(net.name, cell.name, "M")
        cell.setParam("SD", "0")
        rewired += 1

    # the packer has already bound the global buffers, and those are moved to the dump's bels
    for cell, bel in targets:
        if cell.bel is not None and cell.bel != bel:
            ctx.unbindBel(cell.bel)
    for cell, bel in targets:
        if cell.bel is None:
            ctx.bindBel(bel, cell, STRENGTH_LOCKED)

    invalid = sorted({bel for _, bel in targets if not ctx.isBelLocationValid(bel, False)})
    for cell, bel in targets:
        ports = connections(cell)
        if cell.type == "TRELLIS_FF" and "DI" in ports and slot(ports["DI"].driver.cell.bel) != bel:
            invalid.append(bel)
    if invalid:
        raise ShellError(f"shell_lock: the locked cells make {len(invalid)} sites illegal, first {invalid[0]}")
    print(f"shell_lock: {len(targets) - constants - apart} shell cells locked from {path}, {constants} constant "
          f"drivers beside them and {apart} apart, {rewired} flip-flops moved from DI to M")


def free_lut(ctx, near, reserved, bels):
    # first LUT of the nearest slice with no cell of the dump and nothing bound
    x, y = (int(part[1:]) for part in near.split("/")[:2])
    candidates = []
    for column in range(x - 12, x + 13):
        for row in range(y - 12, y + 13):
            for letter in "ABCD":
                site = f"X{column}/Y{row}/SLICE{letter}"
                slice_bels = [f"{site}.{kind}{index}" for kind in ("K", "FF") for index in (0, 1)]
                if slice_bels[0] not in bels or any(bel in reserved for bel in slice_bels):
                    continue
                if all(ctx.checkBelAvail(bel) for bel in slice_bels):
                    candidates.append((abs(column - x) + abs(row - y), row, column, letter, slice_bels[0]))
    return min(candidates)[-1] if candidates else None


def slot(bel):
    # flip-flop beside a LUT (X1/Y2/SLICEA.K0 and X1/Y2/SLICEA.FF0)
    return bel.replace(".K", ".FF") if bel and ".K" in bel else None


if __name__ == "__main__" and "ctx" in globals():
    path = os.environ.get("SHELL_LOCK")
    if not path:
        raise ShellError("shell_lock: set SHELL_LOCK to the placement written by flow/shell_place_dump.py")
    lock(ctx, path)
