# Scan chain tracing

import re
from collections import defaultdict

from netlist import NetlistError, module_model

ASSIGN = "assign"
SUFFIX = re.compile(r"^(.*_ASAP7_75t_)(L|SL|R)$")


class Design:
    def __init__(self, modules, models, top, scan_cell):
        if top not in modules:
            raise NetlistError(f"no module {top} in the netlists read")
        self.modules = modules
        self.top = top
        self.scan_cell = scan_cell
        self.cells = {}
        self.derived = {}
        self.connectivity = {}
        self.models = models
        for name, module in modules.items():
            self.cells[name] = module_model(module)

    # Find a model, taking the RVT model for an LVT or SLVT cell of the
    # same function, because the kit has Verilog for RVT cells only
    def model(self, cell):
        if cell in self.cells:
            return self.cells[cell]
        model = self.models.get(cell)
        if model is None:
            match = SUFFIX.match(cell)
            source = f"{match.group(1)}R" if match else None
            if source in self.models:
                model = self.models[source]
                self.derived[cell] = source
        if model is None:
            raise NetlistError(f"no simulation model for cell {cell}")
        self.cells[cell] = model
        return model

    def is_module(self, cell):
        return cell in self.modules

    def is_scan_flop(self, cell):
        return cell.startswith(self.scan_cell) and not self.is_module(cell)

    def connect(self, name):
        if name in self.connectivity:
            return self.connectivity[name]
        module = self.modules[name]
        loads = defaultdict(list)
        drivers = {}
        for instance in module.instances:
            model = self.model(instance.cell)
            for pin, bits in instance.pins.items():
                direction = model.directions.get(pin)
                if direction is None:
                    raise NetlistError(f"{name}/{instance.name}: {instance.cell} has no pin {pin}")
                width = len(model_bits(model, pin))
                if bits and len(bits) != width:
                    raise NetlistError(f"{name}/{instance.name}: {len(bits)} bits on {pin}, which has {width}")
                for position, bit in enumerate(bits):
                    if bit[0] == "'const":
                        continue
                    index = model.pin_index(pin, position)
                    if direction == "input":
                        loads[bit].append((instance, pin, index))
                    else:
                        if bit in drivers:
                            raise NetlistError(f"{name}: net {format_bit(bit)} has two drivers")
                        drivers[bit] = (instance, pin, index)
        for left, right in module.assigns:
            if right[0] != "'const":
                loads[right].append((ASSIGN, left, None))
            drivers[left] = (ASSIGN, right, None)
        self.connectivity[name] = (loads, drivers)
        return loads, drivers

    def cells_used(self):
        used = set()
        for module in self.modules.values():
            for instance in module.instances:
                if not self.is_module(instance.cell):
                    used.add(instance.cell)
        return used


def model_bits(model, pin):
    bounds = model.ranges.get(pin)
    if bounds is None:
        return [None]
    return list(range(abs(bounds[0] - bounds[1]) + 1))


def format_bit(bit):
    name, index = bit
    return name if index is None else f"{name}[{index}]"


def module_of(design, context):
    return design.top if not context else context[-1].cell


def pin_bit(design, instance, pin, index):
    bits = instance.pins.get(pin, [])
    model = design.model(instance.cell)
    bounds = model.ranges.get(pin)
    position = 0 if bounds is None else (bounds[0] - index if bounds[0] >= bounds[1] else index - bounds[0])
    if position >= len(bits):
        return None
    return bits[position]


def path_name(context, instance=None):
    names = [item.name for item in context]
    if instance is not None:
        names.append(instance.name)
    return "/".join(names)


# Follow a net forward through repeaters, assigns and hierarchy to the next
# scan input or top-level scan output. Loads that are neither (logic, flop
# data pins, other ports) end their branch.
def next_stages(design, context, bit, parity, scan_out):
    found = []
    queue = [(context, bit, parity, None)]
    seen = set()
    while queue:
        context, bit, parity, entry = queue.pop()
        key = (tuple(id(item) for item in context), bit)
        if key in seen:
            continue
        seen.add(key)
        name = module_of(design, context)
        module = design.modules[name]
        loads, drivers = design.connect(name)
        for instance, pin, index in loads.get(bit, []):
            if instance == ASSIGN:
                queue.append((context, pin, parity, entry))
                continue
            if design.is_module(instance.cell):
                queue.append((context + (instance,), (pin, index), parity, entry or (pin, index)))
                continue
            model = design.model(instance.cell)
            if model.gate:
                output = next(p for p, d in model.directions.items() if d == "output")
                bits = instance.pins.get(output, [])
                if bits and bits[0][0] != "'const":
                    queue.append((context, bits[0], parity ^ (model.gate == "not"), entry))
            elif design.is_scan_flop(instance.cell) and pin == "SI":
                found.append(("flop", context, instance, parity, entry))
        if module.ports.get(bit[0]) == "output":
            if not context:
                if bit[0] == scan_out:
                    found.append(("port", context, bit[1], parity, entry))
            else:
                parent_bit = pin_bit(design, context[-1], bit[0], bit[1])
                if parent_bit is not None and parent_bit[0] != "'const":
                    queue.append((context[:-1], parent_bit, parity, entry))
    return found


# Follow a clock pin back through repeaters, clock gates, assigns and
# hierarchy to its port, and count the inversions on the way
def clock_source(design, context, bit, cache):
    visited = []
    inversions = 0
    while True:
        key = (tuple(id(item) for item in context), bit)
        if key in cache:
            source, more = cache[key]
            result = (source, inversions + more)
            break
        visited.append((key, inversions))
        name = module_of(design, context)
        module = design.modules[name]
        loads, drivers = design.connect(name)
        if module.ports.get(bit[0]) == "input":
            if not context:
                result = (format_bit(bit), inversions)
                break
            parent_bit = pin_bit(design, context[-1], bit[0], bit[1])
            if parent_bit is None or parent_bit[0] == "'const":
                result = (f"unconnected pin {path_name(context)}/{format_bit(bit)}", inversions)
                break
            context = context[:-1]
            bit = parent_bit
            continue
        driver = drivers.get(bit)
        if driver is None:
            result = (f"undriven net {path_name(context)}/{format_bit(bit)}", inversions)
            break
        instance, pin, index = driver
        if instance == ASSIGN:
            if pin[0] == "'const":
                result = (f"constant {pin[1]}", inversions)
                break
            bit = pin
            continue
        if design.is_module(instance.cell):
            context = context + (instance,)
            bit = (pin, index)
            continue
        model = design.model(instance.cell)
        if model.gate:
            source_pin = next(p for p, d in model.directions.items() if d == "input")
            inversions += model.gate == "not"
        elif pin == "GCLK" and "CLK" in model.directions:
            source_pin = "CLK"
        else:
            result = (f"{instance.cell} {path_name(context, instance)}", inversions)
            break
        bits = instance.pins.get(source_pin, [])
        if not bits or bits[0][0] == "'const":
            result = (f"tied {instance.cell} {path_name(context, instance)}", inversions)
            break
        bit = bits[0]
    source, total = result
    for key, before in visited:
        cache[key] = (source, total - before)
    return result


class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []
        self.inversions = 0
        self.end = None
        self.error = None
        self.clocks = set()
        self.contexts = set()
        self.entry = None
        self.entry_pin = None

    @property
    def length(self):
        return len(self.flops)

    @property
    def invert(self):
        return (self.length + self.inversions) % 2


def trace_chain(design, index, scan_in, scan_out, clock_cache):
    chain = Chain(index)
    context = ()
    bit = (scan_in, index)
    parity = 0
    seen = set()
    while True:
        found = next_stages(design, context, bit, parity, scan_out)
        last = path_name(*chain.flops[-1]) if chain.flops else f"{scan_in}[{index}]"
        if not found:
            chain.error = f"broken after {last} (stage {chain.length}): no scan input or scan output follows"
            return chain
        if len(found) > 1:
            ends = [f"{scan_out}[{item[2]}]" if item[0] == "port" else path_name(item[1], item[2]) for item in found]
            chain.error = f"forks after {last} (stage {chain.length}) to {', '.join(ends[:4])}"
            return chain
        kind, context, target, parity, entry = found[0]
        if kind == "port":
            chain.end = target
            chain.inversions = parity
            if target != index:
                chain.error = f"{scan_in}[{index}] ends at {scan_out}[{target}]"
            return chain
        flop = target
        if id(flop) in seen:
            chain.error = f"loops back to {path_name(context, flop)}"
            return chain
        seen.add(id(flop))
        chain.flops.append((context, flop))
        chain.contexts.add(tuple(context))
        if chain.entry is None and context:
            chain.entry = context
            chain.entry_pin = entry
        clock_bits = flop.pins.get("CLK", [])
        if not clock_bits or clock_bits[0][0] == "'const":
            chain.clocks.add(f"no clock on {path_name(context, flop)}")
        else:
            source, inversions = clock_source(design, context, clock_bits[0], clock_cache)
            chain.clocks.add(source if inversions % 2 == 0 else f"inverted {source}")
        output = flop.pins.get("QN", [])
        if not output or output[0][0] == "'const":
            chain.error = f"{path_name(context, flop)} has no QN net"
            return chain
        bit = output[0]


def count_scan_flops(design, name=None):
    name = name or design.top
    total = 0
    for instance in design.modules[name].instances:
        if design.is_module(instance.cell):
            total += count_scan_flops(design, instance.cell)
        elif design.is_scan_flop(instance.cell):
            total += 1
    return total


def other_sequential(design, name=None, prefix=""):
    name = name or design.top
    found = []
    for instance in design.modules[name].instances:
        if design.is_module(instance.cell):
            found.extend(other_sequential(design, instance.cell, f"{prefix}{instance.name}/"))
        elif not design.is_scan_flop(instance.cell) and re.match(r"(DFF|SDF|DHL|DLL)", instance.cell):
            found.append(f"{prefix}{instance.name} ({instance.cell})")
    return found


def clock_gates(design, context=()):
    found = []
    for instance in design.modules[module_of(design, context)].instances:
        if design.is_module(instance.cell):
            found.extend(clock_gates(design, context + (instance,)))
            continue
        model = design.model(instance.cell)
        if model.directions.get("GCLK") == "output" and model.directions.get("CLK") == "input":
            found.append((context, instance))
    return found
