# Scan shift simulation of a level's stitched gate-level netlist
import argparse
import os
import random
import re
import subprocess
import sys
import time

CHAINS = 8
MARGIN = 256
SEED = 20261220

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.range = {}
        self.instances = {}
        self.assigns = []
        self.nets = set()

    def bits(self, name):
        if name not in self.range:
            return [name]
        msb, lsb = self.range[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]


# Structural Verilog as OpenROAD and yosys write it
def parse_verilog(path, modules):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"(?<!\\)//[^\n]*", " ", text)
    tokens = TOKEN.findall(text)
    position = 0

    def take(expected=None):
        nonlocal position
        token = tokens[position]
        if expected is not None and token != expected:
            raise NetlistError(f"{path}: expected {expected!r}, found {token!r} at token {position}")
        position += 1
        return token

    def peek():
        return tokens[position]

    def name_of(token):
        return token[1:] if token.startswith("\\") else token

    def expression(module):
        token = take()
        if token == "{":
            bits = []
            while True:
                bits += expression(module)
                if take() == "}":
                    return bits
        if token == ")":
            nonlocal position
            position -= 1
            return []
        if "'" in token:
            width, value = token.split("'")
            digits = bin(int(value[1:].replace("_", ""), 16 if value[0] in "hH" else 2 if value[0] in "bB" else 10))
            return [f"1'b{bit}" for bit in digits[2:].zfill(int(width))[-int(width):]]
        name = name_of(token)
        if peek() == "[":
            take("[")
            msb = int(take())
            lsb = msb
            if peek() == ":":
                take(":")
                lsb = int(take())
            take("]")
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return module.bits(name)

    while position < len(tokens):
        token = take()
        if token != "module":
            continue
        module = Module(name_of(take()))
        if peek() == "(":
            take("(")
            while peek() != ")":
                token = take()
                if token in ("input", "output", "inout", "logic", "wire", ","):
                    continue
                module.ports.append(name_of(token))
            take(")")
        take(";")
        while peek() != "endmodule":
            token = take()
            if token in ("input", "output", "inout", "wire", "reg", "supply0", "supply1"):
                direction = token
                declared = None
                if peek() == "[":
                    take("[")
                    msb = int(take())
                    take(":")
                    lsb = int(take())
                    take("]")
                    declared = (msb, lsb)
                while True:
                    name = name_of(take())
                    module.nets.add(name)
                    if declared:
                        module.range[name] = declared
                    if direction in ("input", "output", "inout"):
                        module.direction[name] = direction
                    if take() == ";":
                        break
            elif token == "assign":
                target = expression(module)
                take("=")
                source = expression(module)
                take(";")
                if len(target) != len(source):
                    raise NetlistError(f"{path}: assign of {len(source)} bits to {len(target)}")
                module.assigns += list(zip(target, source))
            elif token in ("always", "initial", "function", "task"):
                raise NetlistError(f"{path}: behavioural code in {module.name}")
            else:
                master = name_of(token)
                instance = name_of(take())
                take("(")
                pins = {}
                while peek() != ")":
                    take(".")
                    pin = take()
                    take("(")
                    pins[pin] = expression(module)
                    take(")")
                    if peek() == ",":
                        take(",")
                take(")")
                take(";")
                module.instances[instance] = (master, pins)
        take("endmodule")
        modules[module.name] = module


# Port directions of the cell models and of the black boxes' own models
def read_directions(paths):
    directions = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule", text, flags=re.S):
            pins = {}
            parts = re.split(r"\b(input|output|inout)\b", match.group(2))
            for direction, declaration in zip(parts[1::2], parts[2::2]):
                declaration = re.split(r"[;)]", declaration)[0]
                declaration = re.sub(r"\[.*?\]|\b(logic|wire|reg)\b", " ", declaration)
                for pin in re.findall(r"\w+", declaration):
                    pins[pin] = direction
            directions[match.group(1)] = pins
    return directions


class Tracer:
    def __init__(self, modules, directions):
        self.modules = modules
        self.directions = directions
        self.drivers = {}
        self.memo = {}

    def pin_direction(self, master, pin):
        if master in self.modules:
            return self.modules[master].direction.get(pin)
        return self.directions.get(master, {}).get(pin)

    def driver_map(self, module):
        if module.name in self.drivers:
            return self.drivers[module.name]
        drivers = {}
        for port in module.ports:
            if module.direction.get(port) == "input":
                for bit in module.bits(port):
                    drivers.setdefault(bit, []).append(("port", bit))
        for target, source in module.assigns:
            drivers.setdefault(target, []).append(("assign", source))
        for instance, (master, pins) in module.instances.items():
            for pin, bits in pins.items():
                if self.pin_direction(master, pin) != "output":
                    continue
                for position, bit in enumerate(bits):
                    if bit.startswith("1'b"):
                        continue
                    drivers.setdefault(bit, []).append(("cell", instance, pin, position))
        self.drivers[module.name] = drivers
        return drivers

    # Walk back from a net to the input port feeding it. Returns the port bit,
    # the scan flops passed (hierarchical names, last first), the number of
    # inversions and the kinds of flops and latches passed, last first.
    def trace(self, module_name, bit):
        key = (module_name, bit)
        if key in self.memo:
            return self.memo[key]
        module = self.modules[module_name]
        drivers = self.driver_map(module)
        flops, inversions, elements = [], 0, []
        seen = set()
        while True:
            if bit in seen:
                raise NetlistError(f"{module_name}: scan path loops at {bit}")
            seen.add(bit)
            if bit.startswith("1'b"):
                raise NetlistError(f"{module_name}: scan path tied to {bit}")
            found = drivers.get(bit, [])
            if not found:
                raise NetlistError(f"{module_name}: net {bit} has no driver")
            if len(found) > 1:
                names = ", ".join(f"{driver[0]} {driver[1]}" if driver[0] != "cell" else
                                  f"{module.instances[driver[1]][0]} {driver[1]}/{driver[2]}" for driver in found)
                raise NetlistError(f"{module_name}: net {bit} has {len(found)} drivers ({names})")
            driver = found[0]
            if driver[0] == "port":
                break
            if driver[0] == "assign":
                bit = driver[1]
                continue
            _, instance, pin, position = driver
            master, pins = module.instances[instance]

            def follow(input_pin):
                if input_pin not in pins or not pins[input_pin]:
                    raise NetlistError(f"{module_name}: {instance} ({master}) has {input_pin} open")
                return pins[input_pin][0]

            if master in self.modules:
                child = self.modules[master]
                child_bit = child.bits(pin)[position]
                origin, child_flops, child_inversions, child_elements = self.trace(master, child_bit)
                flops += [f"{instance}/{flop}" for flop in child_flops]
                inversions += child_inversions
                elements += child_elements
                port = origin.split("[")[0]
                if not pins.get(port):
                    raise NetlistError(f"{module_name}: {instance} has {port} open")
                bit = pins[port][child.bits(port).index(origin)]
            elif master.startswith("SDF"):
                flops.append(instance)
                elements.append("flop")
                inversions += pin == "QN"
                bit = follow("SI")
            elif re.match(r"D[HL]Lx", master):
                elements.append(master[:3])
                bit = follow("D")
            elif re.match(r"(BUF|HB)", master):
                bit = follow("A")
            elif master.startswith("INV"):
                inversions += 1
                bit = follow("A")
            else:
                raise NetlistError(f"{module_name}: scan path passes {instance} ({master}/{pin})")
        result = (bit, flops, inversions, elements)
        self.memo[key] = result
        return result

    def scan_flops(self, module_name, prefix=""):
        found = []
        for instance, (master, _) in self.modules[module_name].instances.items():
            if master in self.modules:
                found += self.scan_flops(master, f"{prefix}{instance}/")
            elif master.startswith("SDF"):
                found.append(prefix + instance)
        return found


# Cell models the Liberty files leave out
def extra_models(modules, directions):
    masters = {}
    for module in modules.values():
        for master, pins in module.instances.values():
            masters.setdefault(master, set()).update(pins)
    text = []
    missing = []
    for master, pins in sorted(masters.items()):
        if master in modules or master in directions:
            continue
        # Clock gate, whose Liberty model is a state table that yosys skips.
        # The enable latch is open while CLK is low, and SE holds it open, so
        # the gated clock runs in shift.
        if master.startswith("ICG"):
            text.append(f"""module {master} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
""")
            directions[master] = {"GCLK": "output", "ENA": "input", "SE": "input", "CLK": "input"}
        # Physical cells, which at most join the supplies
        elif re.match(r"(TAPCELL|FILLER|DECAP)", master) and pins <= {"VDD", "VSS"}:
            ports = ", ".join(sorted(pins))
            text.append(f"module {master} ({ports});\n" + (f"  inout {ports};\n" if pins else "") + "endmodule\n")
            directions[master] = {pin: "inout" for pin in pins}
        else:
            missing.append(master)
    if missing:
        raise NetlistError("no simulation model for " + ", ".join(missing))
    return "\n".join(text)


# OpenROAD names a stitched lockup latch or scan enable buffer like the net
# it drives, which Verilog forbids in one scope. The simulator gets a copy in
# which those instances carry a suffix; connections are untouched.
def rename_instances(path, modules, copy):
    clashes = set()
    for module in modules.values():
        clashes |= module.nets & set(module.instances)
    declaration = re.compile(r"^(\s*\S+\s+)(\S+)(\s+\()")
    renamed = 0
    with open(path) as source, open(copy, "w") as target:
        for line in source:
            match = declaration.match(line)
            if match and match.group(1).split()[0] not in ("module", "assign"):
                name = match.group(2)
                if (name[1:] if name.startswith("\\") else name) in clashes:
                    suffix = "_cell " if name.startswith("\\") else "_cell"
                    line = match.group(1) + name + suffix + line[match.end(2):]
                    renamed += 1
            target.write(line)
    return renamed


# A low latch whose output reaches a high latch through buffers or inverters
# only forms a flop with it and delays the chain by a cycle. The list runs
# last first.
def latch_pairs(elements):
    return sum(later == "DHL" and earlier == "DLL" for later, earlier in zip(elements, elements[1:]))


def harness(module):
    connections = []
    for port in module.ports:
        direction = module.direction[port]
        if port in ("clk", "aclk"):
            value = "clk"
        elif port in ("rst_n", "aresetn"):
            value = "1'b1"
        elif port in ("scan_enable", "scan_in", "scan_out"):
            value = port
        elif direction == "input":
            value = "'0"
        else:
            value = ""
        connections.append(f"    .{port}({value})")
    return f"{module.name} dut (\n" + ",\n".join(connections) + "\n);\n"


def run(command, log, timeout):
    with open(log, "w") as handle:
        try:
            return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            print(f"{command[0]} timed out after {timeout} s, see {log}")
            return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--blackbox", action="append", default=[])
    parser.add_argument("--testbench", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--timeout", type=int, default=3600)
    options = parser.parse_args()
    os.makedirs(options.build, exist_ok=True)
    start = time.time()
    failures = []

    # Chains from the netlist
    modules = {}
    try:
        for path in options.netlist:
            parse_verilog(path, modules)
    except (OSError, IndexError, ValueError, NetlistError) as error:
        sys.exit(f"FAIL scan shift {options.level}: can not read {path} ({type(error).__name__} {error})")
    if options.level not in modules:
        sys.exit(f"FAIL scan shift {options.level}: module {options.level} not in {' '.join(options.netlist)}")
    top = modules[options.level]
    directions = read_directions([options.cells] + options.blackbox)
    try:
        models = extra_models(modules, directions)
    except NetlistError as error:
        sys.exit(f"FAIL scan shift {options.level}: {error}")
    tracer = Tracer(modules, directions)
    traced = {}
    for chain in range(CHAINS):
        try:
            origin, flops, inversions, elements = tracer.trace(options.level, f"scan_out[{chain}]")
            if origin != f"scan_in[{chain}]":
                raise NetlistError(f"starts at {origin}")
            traced[chain] = (flops, inversions % 2, elements)
        except NetlistError as error:
            traced[chain] = str(error)

    # Every scan flop on exactly one chain
    all_flops = tracer.scan_flops(options.level)
    owner = {}
    for chain, result in traced.items():
        if isinstance(result, tuple):
            for flop in result[0]:
                owner.setdefault(flop, []).append(chain)
    shared = [flop for flop, chains in owner.items() if len(chains) > 1]
    off_chain = [flop for flop in all_flops if flop not in owner]
    if shared:
        failures.append(f"{len(shared)} scan flops on more than one chain (first {shared[0]})")
    if off_chain:
        failures.append(f"{len(off_chain)} scan flops on no chain (first {off_chain[0]})")

    # Stimulus: random bits, longer than the slowest chain by the margin
    latencies = [len(result[0]) + latch_pairs(result[2]) for result in traced.values() if isinstance(result, tuple)]
    cycles = max(latencies + [len(all_flops) // CHAINS]) + MARGIN
    generator = random.Random(SEED)
    stimulus = [[generator.randint(0, 1) for _ in range(CHAINS)] for _ in range(cycles)]
    stimulus_file = os.path.join(options.build, "stimulus.txt")
    response_file = os.path.join(options.build, "response.txt")
    with open(stimulus_file, "w") as handle:
        for row in stimulus:
            handle.write("".join(str(row[chain]) for chain in reversed(range(CHAINS))) + "\n")
    with open(os.path.join(options.build, "scan_shift_dut.svh"), "w") as handle:
        handle.write(harness(top))
    models_file = os.path.join(options.build, "models.v")
    with open(models_file, "w") as handle:
        handle.write(models)

    # Simulation
    simulated_netlists = []
    for index, path in enumerate(options.netlist):
        copy = os.path.join(options.build, f"netlist_{index}.v")
        renamed = rename_instances(path, modules, copy)
        if renamed:
            print(f"WARN {path}: {renamed} instances named like a net, renamed in {copy} for the simulator")
        simulated_netlists.append(copy)
    if os.path.exists(response_file):
        os.remove(response_file)
    executable = os.path.join(options.build, "scan_shift.vvp")
    compile_start = time.time()
    compiled = run(["iverilog", "-g2012", "-o", executable, "-s", "scan_shift_tb", "-I", options.build,
                    options.testbench, options.cells, models_file] + options.blackbox + simulated_netlists,
                   os.path.join(options.build, "compile.log"), options.timeout)
    simulate_start = time.time()
    simulated = None
    if compiled == 0:
        simulated = run(["vvp", "-n", executable, f"+stimulus={stimulus_file}", f"+response={response_file}"],
                        os.path.join(options.build, "simulate.log"), options.timeout)
    response = []
    if simulated == 0 and os.path.exists(response_file):
        with open(response_file) as handle:
            response = [line.strip() for line in handle if line.strip()]
    if compiled != 0:
        failures.append(f"iverilog failed, see {options.build}/compile.log")
    elif simulated != 0:
        failures.append(f"simulation failed, see {options.build}/simulate.log")
    elif len(response) != cycles or any(len(line) != CHAINS for line in response):
        failures.append(f"simulation wrote {len(response)} of {cycles} cycles")
        response = []

    # Latency and polarity come from the traced netlist, and the simulation
    # must show exactly them. Each output bit is the input bit of L cycles
    # before, inverted if an odd number of QN outputs and inverters lie on the
    # chain. L is the number of scan flops plus one for each low latch that
    # feeds a high latch. Other lockup latches add no cycle, since scan_out is
    # sampled while the clock is low. The first L bits are the chain's unknown
    # contents and are skipped.
    passed = 0
    for chain in range(CHAINS):
        sent = "".join(str(row[chain]) for row in stimulus)
        seen = "".join(line[CHAINS - 1 - chain] for line in response)
        result = traced[chain]
        measured = "no response"
        if seen:
            measured = "no latency matches"
            for inverted in (0, 1):
                reference = sent if not inverted else sent.translate(str.maketrans("01", "10"))
                for latency in range(cycles - MARGIN + 1):
                    if seen[latency:] == reference[:cycles - latency]:
                        measured = f"measured {latency} {'inverted' if inverted else 'true'}"
                        break
                else:
                    continue
                break
        if not isinstance(result, tuple):
            print(f"chain {chain}: trace failed ({result}), {measured}: FAIL")
            continue
        flops, parity, elements = result
        length = len(flops)
        latches = len(elements) - length
        pairs = latch_pairs(elements)
        latency = length + pairs
        polarity = "inverted" if parity else "true"
        verdict = "PASS"
        detail = ""
        if not seen:
            verdict = "FAIL"
        else:
            expected = [str(int(bit) ^ parity) for bit in sent[:cycles - latency]]
            observed = seen[latency:]
            unknown = sum(bit not in "01" for bit in observed)
            wrong = sum(a != b for a, b in zip(observed, expected))
            if unknown or wrong or not measured.startswith(f"measured {latency} {polarity}"):
                verdict = "FAIL"
                first = next(i for i, (a, b) in enumerate(zip(observed, expected)) if a != b) if wrong else None
                detail = f", {wrong} of {len(observed)} bits wrong ({unknown} X or Z)"
                if first is not None:
                    detail += f", first at cycle {first + latency}"
            else:
                detail = f", {len(observed)} bits match"
        if verdict == "PASS":
            passed += 1
        print(f"chain {chain}: {length} scan flops, {latches} lockup latch{'' if latches == 1 else 'es'}, "
              f"{pairs} low-high latch pair{'' if pairs == 1 else 's'}, latency {latency} {polarity} at scan_out, "
              f"{measured}{detail}: {verdict}")

    for failure in failures:
        print(f"FAIL {failure}")
    finish = time.time()
    verdict = "PASS" if passed == CHAINS and not failures else "FAIL"
    print(f"{verdict} scan shift {options.level}: {passed} of {CHAINS} chains pass, "
          f"{len(owner)} of {len(all_flops)} scan flops on chains, {cycles} cycles, "
          f"{simulate_start - compile_start:.0f} s to compile, {finish - simulate_start:.0f} s to simulate, "
          f"{finish - start:.0f} s in all")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
