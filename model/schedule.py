"""Givens step schedule"""

from dataclasses import dataclass, field

# Slot register words. R words follow the bit order of the 256-bit factor,
# V words the order of the 384-bit vector word, row words the row register.
R_NAMES = ["r00", "r11", "r22", "r33"]
for _row, _col in [(0, 1), (0, 2), (0, 3), (1, 2), (1, 3), (2, 3)]:
    R_NAMES += [f"r{_row}{_col}.re", f"r{_row}{_col}.im"]
V_NAMES = []
for _row in range(4):
    for _col in range(4):
        V_NAMES += [f"v{_row}{_col}.re", f"v{_row}{_col}.im"]
X_NAMES = []
for _col in range(4):
    X_NAMES += [f"x{_col}.re", f"x{_col}.im"]

# The sweep keeps its scratch values in the row register, which is empty
# once the fold is done. Scratch word f sits in the place of sample x_f,
# right-aligned in its 32 bits: m1 (22 bits), alpha (21), right (20), left (20).
SCRATCH_NAMES = ["m1", "alpha", "right", "left"]

WORD_NAMES = R_NAMES + V_NAMES + X_NAMES + SCRATCH_NAMES
WORD_CODE = {name: code for code, name in enumerate(WORD_NAMES)}
NONE = 63

R_FIRST, V_FIRST, X_FIRST, SCRATCH_FIRST = 0, 16, 48, 56
DIAGONAL_LAST = 3
M1, ALPHA, RIGHT, LEFT = (WORD_CODE[name] for name in SCRATCH_NAMES)

# Vectoring x operand kinds
VEC_OFF, VEC_WORD, VEC_DIFF, VEC_SUM = 0, 1, 2, 3
VEC_KIND_NAMES = ["off", "word", "diff", "sum"]

# Rotation direction sources
ROT_OFF, ROT_FOLLOW_NEG, ROT_FOLLOW_POS, ROT_REPLAY = 0, 1, 2, 3
ROT_SOURCE_NAMES = ["off", "follow-neg", "follow-pos", "replay"]

# Lane routing
MODE_PAIR, MODE_PHASE = 0, 1
MODE_NAMES = ["pair", "phase"]

# Write-back actions
ACT_NONE, ACT_FORM, ACT_V_IDENTITY, ACT_WRITE_R = 0, 1, 2, 3
ACTION_NAMES = ["none", "form", "v-identity", "write-r"]

N_ROT = 4

# Every pivot exchanges its two columns, so one sweep reverses the column
# order of V and a second sweep restores it.
SWEEP_PIVOTS = (0, 2, 1, 0, 2, 1)


def code(name):
    return NONE if name is None else WORD_CODE[name]


def name(word):
    return "-" if word == NONE else WORD_NAMES[word]


def r_word(row, col, part):
    if row == col:
        return f"r{row}{row}"
    return f"r{row}{col}.{part}"


def v_word(row, col, part):
    return f"v{row}{col}.{part}"


def x_word(col, part):
    return f"x{col}.{part}"


@dataclass
class Rotation:
    source: int
    mode: int
    operands: tuple
    destinations: tuple
    angle: str = None


@dataclass
class Step:
    label: str
    vec_kind: int = VEC_OFF
    vec_a: str = None
    vec_b: str = None
    vec_y: str = None
    mag: str = None
    zero: tuple = ()
    angle: str = None
    forget: bool = False
    action: int = ACT_NONE
    rotations: list = field(default_factory=list)


def pair_rotation(source, first, second, angle=None, exchange=False):
    """Rotate the complex pair (first, second) by a real angle."""
    operands = (first + ".re", second + ".re", first + ".im", second + ".im")
    if exchange:
        destinations = (second + ".re", first + ".re", second + ".im", first + ".im")
    else:
        destinations = operands
    return Rotation(source, MODE_PAIR, operands, destinations, angle)


def phase_rotations(source, values, angle=None):
    """Turn complex values by one phase, two values a rotator."""
    rotations = []
    for index in range(0, len(values), 2):
        chunk = list(values[index:index + 2])
        operands = []
        for value in chunk:
            operands += [value + ".re", value + ".im"]
        operands += [None] * (4 - len(operands))
        rotations.append(Rotation(source, MODE_PHASE, tuple(operands), tuple(operands), angle))
    return rotations


def fold_steps():
    steps = []
    for j in range(4):

        # make x_j real
        steps.append(Step(
            label=f"fold.phase{j}",
            vec_kind=VEC_WORD, vec_a=x_word(j, "re"), vec_y=x_word(j, "im"),
            mag=x_word(j, "re"), zero=(x_word(j, "im"),),
            rotations=phase_rotations(ROT_FOLLOW_NEG, [f"x{k}" for k in range(j + 1, 4)])))

        # rotate row j of R against the row
        steps.append(Step(
            label=f"fold.mag{j}",
            vec_kind=VEC_WORD, vec_a=r_word(j, j, None), vec_y=x_word(j, "re"),
            mag=r_word(j, j, None), zero=(x_word(j, "re"), x_word(j, "im")),
            forget=True,
            rotations=[pair_rotation(ROT_FOLLOW_NEG, f"r{j}{k}", f"x{k}") for k in range(j + 1, 4)]))
    return steps


def pivot_steps(p):
    q = p + 1
    b = f"r{p}{q}"
    steps = []

    # P1: make b real, column q turns by -phase and row q by +phase
    follow_neg = [f"r{i}{q}" for i in range(p)] + [f"v{r}{q}" for r in range(4)]
    follow_pos = [f"r{q}{k}" for k in range(q + 1, 4)]
    steps.append(Step(
        label=f"pivot{p}.p1",
        vec_kind=VEC_WORD, vec_a=b + ".re", vec_y=b + ".im",
        mag=b + ".re", zero=(b + ".im",),
        rotations=phase_rotations(ROT_FOLLOW_NEG, follow_neg)
        + phase_rotations(ROT_FOLLOW_POS, follow_pos)))

    # P2: vector (d - a, |b|)
    steps.append(Step(
        label=f"pivot{p}.p2",
        vec_kind=VEC_DIFF, vec_a=f"r{p}{p}", vec_b=f"r{q}{q}", vec_y=b + ".re",
        mag="m1", angle="alpha"))

    # P3: vector (d + a, |b|), form angles and singular values
    steps.append(Step(
        label=f"pivot{p}.p3",
        vec_kind=VEC_SUM, vec_a=f"r{p}{p}", vec_b=f"r{q}{q}", vec_y=b + ".re",
        zero=(b + ".re", b + ".im"), action=ACT_FORM))

    # P4: V columns p and q, exchanged
    steps.append(Step(
        label=f"pivot{p}.p4",
        rotations=[pair_rotation(ROT_REPLAY, f"v{r}{p}", f"v{r}{q}", "right", exchange=True)
                   for r in range(4)]))

    # P5: R columns above p and rows right of q, exchanged
    steps.append(Step(
        label=f"pivot{p}.p5",
        rotations=[pair_rotation(ROT_REPLAY, f"r{i}{p}", f"r{i}{q}", "right", exchange=True)
                   for i in range(p)]
        + [pair_rotation(ROT_REPLAY, f"r{p}{k}", f"r{q}{k}", "left", exchange=True)
           for k in range(q + 1, 4)]))
    return steps


def reorth_operations():
    """Row operations of the decompose pass: ('phase', row, col) or ('givens', col, row)."""
    operations = []
    for c in range(4):
        operations.append(("phase", c, c))
        for r in range(c + 1, 4):
            operations.append(("phase", r, c))
            operations.append(("givens", c, r))
    return operations


def decompose_steps():
    steps = []
    operations = reorth_operations()
    for k, (kind, first, second) in enumerate(operations):
        stored = R_NAMES[k]
        if kind == "phase":
            r, c = first, second
            step = Step(
                label=f"decompose{k}.phase.v{r}{c}",
                vec_kind=VEC_WORD, vec_a=v_word(r, c, "re"), vec_y=v_word(r, c, "im"),
                mag=v_word(r, c, "re"), zero=(v_word(r, c, "im"),), angle=stored,
                rotations=phase_rotations(ROT_FOLLOW_NEG, [f"v{r}{j}" for j in range(c + 1, 4)]))
        else:
            c, r = first, second
            step = Step(
                label=f"decompose{k}.givens.v{c}{c}.v{r}{c}",
                vec_kind=VEC_WORD, vec_a=v_word(c, c, "re"), vec_y=v_word(r, c, "re"),
                mag=v_word(c, c, "re"), zero=(v_word(r, c, "re"), v_word(r, c, "im")), angle=stored,
                rotations=[pair_rotation(ROT_FOLLOW_NEG, f"v{c}{j}", f"v{r}{j}") for j in range(c + 1, 4)])
        steps.append(step)

    # R goes to RAM before the first angle lands in it
    steps[0].action = ACT_WRITE_R

    # the last step leaves the identity in V
    steps[-1].mag = None
    steps[-1].zero = ()
    steps[-1].action = ACT_V_IDENTITY
    return steps


def rebuild_steps():
    steps = []
    operations = reorth_operations()
    for k in reversed(range(len(operations))):
        kind, first, second = operations[k]
        stored = R_NAMES[k]
        if kind == "phase":
            r = first
            rotations = phase_rotations(ROT_REPLAY, [f"v{r}{j}" for j in range(4)], stored)
            label = f"rebuild{k}.phase.row{r}"
        else:
            c, r = first, second
            rotations = [pair_rotation(ROT_REPLAY, f"v{c}{j}", f"v{r}{j}", stored) for j in range(4)]
            label = f"rebuild{k}.givens.row{c}.row{r}"
        steps.append(Step(label=label, rotations=rotations))
    return steps


# Step table and program start addresses
STEPS = []
PROGRAM = {}


def _append(program, steps):
    PROGRAM[program] = (len(STEPS), len(steps))
    STEPS.extend(steps)


_append("fold", fold_steps())
for _p in range(3):
    _append(f"pivot{_p}", pivot_steps(_p))
_append("decompose", decompose_steps())
_append("rebuild", rebuild_steps())


def program_steps(program):
    start, length = PROGRAM[program]
    return list(range(start, start + length))


def refresh_steps(rows, sweeps, reorth):
    """Step addresses of one refresh, in issue order."""
    order = program_steps("fold") * rows
    for _ in range(sweeps):
        for p in SWEEP_PIVOTS:
            order += program_steps(f"pivot{p}")
    if reorth:
        order += program_steps("decompose") + program_steps("rebuild")
    return order


# Integer table, one row a step
COLUMNS = ["vec_kind", "vec_a", "vec_b", "vec_y", "vec_mag", "vec_zero0", "vec_zero1",
           "vec_angle", "forget", "action"]
for _n in range(N_ROT):
    COLUMNS += [f"rot{_n}_source", f"rot{_n}_mode", f"rot{_n}_angle"]
    COLUMNS += [f"rot{_n}_in{_lane}" for _lane in range(4)]
    COLUMNS += [f"rot{_n}_out{_lane}" for _lane in range(4)]
ROT_BASE = 10
ROT_WIDTH = 11


def encode_step(step):
    if len(step.rotations) > N_ROT:
        raise ValueError(f"{step.label}: {len(step.rotations)} rotations")
    zero = list(step.zero) + [None] * (2 - len(step.zero))
    row = [step.vec_kind, code(step.vec_a), code(step.vec_b), code(step.vec_y),
           code(step.mag), code(zero[0]), code(zero[1]), code(step.angle),
           int(step.forget), step.action]
    for n in range(N_ROT):
        if n < len(step.rotations):
            rotation = step.rotations[n]
            row += [rotation.source, rotation.mode, code(rotation.angle)]
            row += [code(word) for word in rotation.operands]
            row += [code(word) for word in rotation.destinations]
        else:
            row += [ROT_OFF, MODE_PAIR, NONE] + [NONE] * 8
    return row


def table():
    return [encode_step(step) for step in STEPS]


def accesses(step):
    """Word codes a step reads at its operand read, reads at write-back, and writes."""
    reads = set()
    late_reads = set()
    writes = []
    if step.vec_kind != VEC_OFF:
        reads.update(code(word) for word in (step.vec_a, step.vec_b, step.vec_y))
        writes += [code(word) for word in (step.mag, step.angle) + tuple(step.zero)]
    for rotation in step.rotations:
        reads.update(code(word) for word in rotation.operands)
        if rotation.source == ROT_REPLAY:
            reads.add(code(rotation.angle))
        writes += [code(word) for word in rotation.destinations]
    if step.action == ACT_FORM:
        late_reads.update([M1, ALPHA])
        writes += [code(step.vec_a), code(step.vec_b), RIGHT, LEFT]
    elif step.action == ACT_V_IDENTITY:
        writes += list(range(V_FIRST, X_FIRST))
    elif step.action == ACT_WRITE_R:
        reads.update(range(R_FIRST, V_FIRST))
    reads.discard(NONE)
    writes = [word for word in writes if word != NONE]
    return reads, late_reads, writes


def format_step(address, step):
    lines = []
    flags = []
    if step.forget:
        flags.append("forget")
    if step.action != ACT_NONE:
        flags.append("action=" + ACTION_NAMES[step.action])
    head = f"{address:3d} {step.label:30s} {' '.join(flags)}"
    lines.append(head.rstrip())
    if step.vec_kind != VEC_OFF:
        if step.vec_kind == VEC_WORD:
            x = step.vec_a
        elif step.vec_kind == VEC_DIFF:
            x = f"{step.vec_b}-{step.vec_a}"
        else:
            x = f"{step.vec_b}+{step.vec_a}"
        outputs = [f"mag->{step.mag or '-'}", f"angle->{step.angle or '-'}"]
        if step.zero:
            outputs.append("zero->" + ",".join(step.zero))
        lines.append(f"      vec   ({x}, {step.vec_y})  " + "  ".join(outputs))
    for n, rotation in enumerate(step.rotations):
        source = ROT_SOURCE_NAMES[rotation.source]
        if rotation.source == ROT_REPLAY:
            source += f"({rotation.angle})"
        operands = " ".join(name(code(word)) for word in rotation.operands)
        destinations = " ".join(name(code(word)) for word in rotation.destinations)
        lines.append(f"      rot{n}  {MODE_NAMES[rotation.mode]:5s} {source:18s} "
                     f"[{operands}] -> [{destinations}]")
    return "\n".join(lines)


def format_table():
    lines = ["Programs: " + ", ".join(f"{key} {start}+{length}"
                                      for key, (start, length) in PROGRAM.items()),
             "Sweep pivots: " + " ".join(f"({p},{p + 1})" for p in SWEEP_PIVOTS), ""]
    for address, step in enumerate(STEPS):
        lines.append(format_step(address, step))
    lines += ["", "Word codes:"]
    for word, word_name in enumerate(WORD_NAMES):
        lines.append(f"  {word:2d} {word_name}")
    lines.append(f"  {NONE:2d} none")
    return "\n".join(lines)


def format_integer_table():
    lines = ["# " + " ".join(COLUMNS)]
    for address, row in enumerate(table()):
        lines.append(f"{address:3d}: " + " ".join(str(value) for value in row))
    return "\n".join(lines)


if __name__ == "__main__":
    import sys
    if "--integers" in sys.argv:
        print(format_integer_table())
    else:
        print(format_table())
