"""Subcarrier equalizer partition, cycle-accurate reference model"""

from collections import namedtuple

from model.fixedpoint import neg_sat16, round_shift, sat, sign, signed

# Latency and loop constants of the RTL
ALIGN_MIN = 2
ALIGN_MAX = 63
LATENCY_FIXED = 9
L_PART = ALIGN_MIN + LATENCY_FIXED
LMS_LOOP_CYCLES = 10
OUTPUT_STAGE = 7
ERROR_STAGE = 8
PBUS_READ_LATENCY = 2
CONFIG_WRITE_LATENCY = 2
BIST_FAIL_LATENCY = 3
FREEZE_CYCLES = 12
CONVERGED_WORDS = 4096

# Register reset values
ALIGN_RESET = 31
STEP_RESET = 0x7775
BLIND_THR_RESET = 150
ACQ_LEN_RESET = 0x4000

# Row X energy renormalization within the 16-cycle phase
RENORM_COMPARE_PHASE = 12
RENORM_APPLY_PHASE = 13
RENORM_SHIFT = 6
BAND_SHIFT = 5

# Energy target in units of 2^10, steered by the output level in blind mode
TARGET_UNIT_SHIFT = 10
TARGET_RESET = 64
TARGET_MIN = 16
TARGET_MAX = 511

# Output level of row X and the blind bound
LEVEL_SHIFT = 8
LEVEL_TARGET = 128
LEVEL_BAND = 4
BOUND_LATENCY = 3

# Partition bus addresses
PBUS_CTRL = 0x80
PBUS_STEP = 0x81
PBUS_BLIND_THR = 0x82
PBUS_ACQ_LEN = 0x83
PBUS_ALIGN = 0x84
PBUS_XFER_HOLD = 0x85

CENTRE_TAP = 1

MODE_BLIND = 0
MODE_DD = 1
MODE_FROZEN = 2

FIR_XX = 0
FIR_XY = 1
FIR_YX = 2
FIR_YY = 3

Outputs = namedtuple(
    "Outputs",
    "sym_out sym_out_valid stat_mode stat_converged pbus_rdata pbus_rvalid",
)

INPUT_DEFAULTS = {
    "rst_n": 1,
    "smp_in": 0,
    "smp_in_valid": 0,
    "jit_tau": 0,
    "jit_valid": 0,
    "pbus_sel": 0,
    "pbus_we": 0,
    "pbus_addr": 0,
    "pbus_wdata": 0,
    "bist_en": 0,
}


def ntap(main_taps):
    return 4 * (main_taps + 2)


def symbol_cycle(word_cycle, align):
    """Cycle in which the symbol of a word taken at smp_in in word_cycle leaves."""
    return word_cycle + align + LATENCY_FIXED


def tau_cycle(word_cycle, align):
    """Cycle of the jit_tau at the ports that the word of word_cycle is equalized with."""
    return word_cycle + align


def unpack_word(word):
    """Return ((x_early, x_late), (y_early, y_late)) as (I, Q) pairs."""
    fields = [signed(word >> (8 * i), 8) for i in range(8)]
    x = ((fields[0], fields[1]), (fields[2], fields[3]))
    y = ((fields[4], fields[5]), (fields[6], fields[7]))
    return x, y


def pack_word(x_early, x_late, y_early, y_late):
    """Pack four complex samples (I, Q integer pairs) into a 64-bit word."""
    word = 0
    for i, value in enumerate(
        (x_early[0], x_early[1], x_late[0], x_late[1],
         y_early[0], y_early[1], y_late[0], y_late[1])
    ):
        word |= (value & 0xFF) << (8 * i)
    return word


def pack_symbol(zx, zy):
    word = 0
    for i, value in enumerate((zx[0], zx[1], zy[0], zy[1])):
        word |= (value & 0x3FF) << (10 * i)
    return word


def unpack_symbol(word):
    """Return (xi, xq, yi, yq) as signed integers."""
    return tuple(signed(word >> (10 * i), 10) for i in range(4))


def pack_tap(re, im):
    return ((im & 0xFFFF) << 16) | (re & 0xFFFF)


def unpack_tap(word):
    return signed(word, 16), signed(word >> 16, 16)


def regressors(word, prev_word):
    """Regressor windows r[0..3] of X and Y, each a list of (I, Q)."""
    (x_early, x_late), (y_early, y_late) = unpack_word(word)
    (px_early, px_late), (py_early, py_late) = unpack_word(prev_word)
    rx = [x_late, x_early, px_late, px_early]
    ry = [y_late, y_early, py_late, py_early]
    return rx, ry


def decide_qpsk(z):
    return 128 if z >= 0 else -128


def decide_qam16(z):
    if z < -128:
        return -192
    if z < 0:
        return -64
    if z < 128:
        return 64
    return 192


def dd_error(z, qam16):
    decide = decide_qam16 if qam16 else decide_qpsk
    return sign(decide(z[0]) - z[0]), sign(decide(z[1]) - z[1])


def blind_error(z, bound):
    a, b = z
    magnitude_a = abs(a)
    magnitude_b = abs(b)
    if max(magnitude_a, magnitude_b) <= bound:
        return 0, 0
    if magnitude_a >= magnitude_b:
        return -sign(a), 0
    return 0, -sign(b)


class Partition:
    """Cycle-accurate model of subcarrier_eq at its ports.

    Call step() once per clock cycle with the port inputs of that cycle. It
    returns the port outputs of the same cycle (all outputs are registered,
    so they do not depend on the inputs given) and then advances one edge.
    A new object is in the state that the RTL has in the first cycle with
    rst_n high after a reset of at least two cycles.

    Of the BIST ports only bist_en is modelled, because it drops the words
    in flight. bist_fail is not an output of the model. sym_out is None
    until the first valid symbol.
    """

    def __init__(self, main_taps=2):
        if main_taps not in (2, 3, 4):
            raise ValueError("main_taps must be 2, 3 or 4")
        self.main_taps = main_taps
        self.ntap = ntap(main_taps)
        self.cycle = 0

        # input registers
        self.rst_q = 0
        self.smp_q = 0
        self.smp_valid_q = 0
        self.tau_q = 0
        self.tau_valid_q = 0
        self.pbus_q = (0, 0, 0, 0)
        self.bist_q = 0

        # output registers
        self.sym_reg = None
        self.sym_valid_reg = 0
        self.mode_reg = MODE_BLIND
        self.converged_reg = 0
        self.rdata_reg = 0
        self.rvalid_reg = 0

        self._reset_state()

    # reset values of every register in a loop
    def _reset_state(self):
        self.tap_re = [0] * self.ntap
        self.tap_im = [0] * self.ntap
        self.tap_re[self.tap_index(FIR_XX, 1)] = 8192
        self.tap_re[self.tap_index(FIR_YY, 1)] = 8192

        self.align = ALIGN_RESET
        self.step_shifts = STEP_RESET
        self.blind_thr = BLIND_THR_RESET
        self.acq_len = ACQ_LEN_RESET
        self.dd_force = 0
        self.qam16 = 0
        self.hold = 0
        self.xfer_hold = 0

        self.blind = 1
        self.acq_count = 0
        self.converged_count = 0
        self.freeze_count = 0

        self.phase = 0
        self.energy = 0
        self.renorm_action = 0
        self.target = TARGET_RESET
        self.level_acc = LEVEL_TARGET << (LEVEL_SHIFT + 1)
        self.bound_pipe = [self._bound()] * BOUND_LATENCY

        self.write_pointer = 0
        self.line_word = [0] * 64
        self.line_valid = [0] * 64
        self.read_word = 0
        self.read_valid = 0
        self.cur_word = 0
        self.cur_valid = 0
        self.cur_tau = 0
        self.prev_word = 0
        self.pipe = [None] * (LMS_LOOP_CYCLES - 1)

    def tap_index(self, fir, k):
        return fir * (self.main_taps + 2) + k

    def deriv_index(self, fir, i):
        return fir * (self.main_taps + 2) + self.main_taps + i

    # public views
    def taps(self):
        """Tap words as the partition bus reads them."""
        return [pack_tap(self.tap_re[i], self.tap_im[i]) for i in range(self.ntap)]

    def mode(self):
        return MODE_BLIND if self.blind else MODE_DD

    # datapath of one output pair
    def _fir(self, rx, ry, tau):
        m = self.main_taps
        tre = self.tap_re
        tim = self.tap_im
        result = []
        for row in (0, 1):
            fir_x = FIR_XX if row == 0 else FIR_YX
            fir_y = FIR_XY if row == 0 else FIR_YY
            main_re = 0
            main_im = 0
            for fir, r in ((fir_x, rx), (fir_y, ry)):
                base = fir * (m + 2)
                for k in range(m):
                    hr = tre[base + k] >> 6
                    hi = tim[base + k] >> 6
                    sr, si = r[k]
                    main_re += hr * sr - hi * si
                    main_im += hr * si + hi * sr
            deriv_re = 0
            deriv_im = 0
            for fir, r in ((fir_x, rx), (fir_y, ry)):
                base = fir * (m + 2) + m
                for i in (0, 1):
                    gr = tre[base + i] >> 6
                    gi = tim[base + i] >> 6
                    sr, si = r[2 * i]
                    deriv_re += gr * sr - gi * si
                    deriv_im += gr * si + gi * sr
            full_re = main_re + ((deriv_re * tau) >> 10)
            full_im = main_im + ((deriv_im * tau) >> 10)
            result.append((sat((full_re + 32) >> 6, 10), sat((full_im + 32) >> 6, 10)))
        return result[0], result[1]

    def _step_terms(self, item):
        """Shifted regressor terms of the update stage."""
        step = self.step_shifts
        if self.blind:
            mu_main = step & 0xF
            mu_deriv = (step >> 4) & 0xF
        else:
            mu_main = (step >> 8) & 0xF
            mu_deriv = (step >> 12) & 0xF
        m = self.main_taps
        rx, ry, tau = item["rx"], item["ry"], item["tau"]
        terms = []
        for r in (rx, ry):
            main = [
                (round_shift(16 * r[k][0], mu_main), round_shift(16 * r[k][1], mu_main))
                for k in range(m)
            ]
            deriv = []
            for i in (0, 1):
                dr_re = (tau * r[2 * i][0]) >> 4
                dr_im = (tau * r[2 * i][1]) >> 4
                deriv.append((round_shift(dr_re, mu_deriv), round_shift(dr_im, mu_deriv)))
            terms.append(main + deriv)
        return terms

    def _bound(self):
        return self.blind_thr + (self.blind_thr >> 1) if self.qam16 else self.blind_thr

    def level(self):
        return self.level_acc >> (LEVEL_SHIFT + 1)

    def _energy_term(self, k):
        m = self.main_taps
        fir = FIR_XX if k < m else FIR_XY
        index = self.tap_index(fir, k % m)
        re = self.tap_re[index] >> 5
        im = self.tap_im[index] >> 5
        return re * re + im * im

    def step(self, inputs=None, **kwargs):
        values = dict(INPUT_DEFAULTS)
        if inputs:
            values.update(inputs)
        values.update(kwargs)

        outputs = Outputs(
            self.sym_reg,
            self.sym_valid_reg,
            self.mode_reg,
            self.converged_reg,
            self.rdata_reg,
            self.rvalid_reg,
        )

        m = self.main_taps
        ntap = self.ntap
        reset = not self.rst_q
        clear = reset or self.bist_q
        sel, we, addr, wdata = self.pbus_q
        tap_write = sel and we and addr < ntap
        read = sel and not we
        frozen = self.hold or self.xfer_hold or self.freeze_count != 0 or tap_write
        blind = self.blind
        pipe = self.pipe

        # stage 1: new output pair from the current word
        new_item = None
        if self.cur_valid:
            rx, ry = regressors(self.cur_word, self.prev_word)
            zx, zy = self._fir(rx, ry, self.cur_tau)
            new_item = {"rx": rx, "ry": ry, "tau": self.cur_tau, "zx": zx, "zy": zy}

        # pipe[j] holds the pair that was in stage 1 at cycle T - 1 - j, so it
        # is in stage j + 2 now
        # stage 8: slicer and error
        judged = pipe[ERROR_STAGE - 2]
        if judged is not None:
            if blind:
                judged["ex"] = blind_error(judged["zx"], self.bound_pipe[-1])
                judged["ey"] = (0, 0)
            else:
                judged["ex"] = dd_error(judged["zx"], self.qam16)
                judged["ey"] = dd_error(judged["zy"], self.qam16)

        # stage 9: shifted regressor terms
        shifted = pipe[LMS_LOOP_CYCLES - 3]
        if shifted is not None:
            shifted["terms"] = self._step_terms(shifted)

        # stage 10: tap update
        next_re = list(self.tap_re)
        next_im = list(self.tap_im)
        updating = pipe[LMS_LOOP_CYCLES - 2]
        if not frozen:
            if updating is not None:
                rows = (0,) if blind else (0, 1)
                for row in rows:
                    er, ei = updating["ex"] if row == 0 else updating["ey"]
                    if er == 0 and ei == 0:
                        continue
                    for half in (0, 1):
                        fir = (FIR_XX, FIR_XY, FIR_YX, FIR_YY)[2 * row + half]
                        terms = updating["terms"][half]
                        base = fir * (m + 2)
                        for k in ((CENTRE_TAP,) if blind else range(m + 2)):
                            sr, si = terms[k]
                            next_re[base + k] += er * sr + ei * si
                            next_im[base + k] += ei * sr - er * si
            if blind and self.phase == RENORM_APPLY_PHASE and self.renorm_action:
                for fir in (FIR_XX, FIR_XY):
                    for k in range(m):
                        index = self.tap_index(fir, k)
                        next_re[index] += self.renorm_action * (self.tap_re[index] >> RENORM_SHIFT)
                        next_im[index] += self.renorm_action * (self.tap_im[index] >> RENORM_SHIFT)
            for index in range(ntap):
                next_re[index] = sat(next_re[index], 16)
                next_im[index] = sat(next_im[index], 16)
            if blind:
                for k in range(m + 2):
                    xx = self.tap_index(FIR_XX, k)
                    xy = self.tap_index(FIR_XY, k)
                    yx = self.tap_index(FIR_YX, k)
                    yy = self.tap_index(FIR_YY, k)
                    next_re[yy] = self.tap_re[xx]
                    next_im[yy] = neg_sat16(self.tap_im[xx])
                    next_re[yx] = neg_sat16(self.tap_re[xy])
                    next_im[yx] = self.tap_im[xy]
        if tap_write:
            next_re[addr] = signed(wdata, 16)
            next_im[addr] = signed(wdata >> 16, 16)

        # output and status registers
        symbol_item = pipe[OUTPUT_STAGE - 2]
        if symbol_item is not None and not clear:
            self.sym_reg = pack_symbol(symbol_item["zx"], symbol_item["zy"])
            self.sym_valid_reg = 1
        else:
            self.sym_valid_reg = 0
        self.mode_reg = MODE_FROZEN if frozen else (MODE_BLIND if blind else MODE_DD)
        self.converged_reg = int(self.converged_count >= CONVERGED_WORDS)
        if read and not reset:
            self.rvalid_reg = 1
            if addr < ntap:
                self.rdata_reg = pack_tap(self.tap_re[addr], self.tap_im[addr])
            else:
                self.rdata_reg = 0
        else:
            self.rvalid_reg = 0
            self.rdata_reg = 0

        # row X energy for the renormalization
        next_phase = (self.phase + 1) & 15
        next_energy = self.energy
        next_action = self.renorm_action
        next_target = self.target
        if self.phase < 2 * m:
            next_energy += self._energy_term(self.phase)
        if self.phase == RENORM_COMPARE_PHASE:
            target = self.target << TARGET_UNIT_SHIFT
            band = target >> BAND_SHIFT
            if self.energy > target + band:
                next_action = -1
            elif self.energy < target - band:
                next_action = 1
            else:
                next_action = 0
            next_energy = 0
            if self.blind and self.level() < LEVEL_TARGET - LEVEL_BAND and self.target < TARGET_MAX:
                next_target = self.target + 1
            elif self.blind and self.level() > LEVEL_TARGET + LEVEL_BAND and self.target > TARGET_MIN:
                next_target = self.target - 1

        # output level of row X for the energy target
        next_level = self.level_acc
        measured = pipe[ERROR_STAGE - 1]
        if measured is not None:
            a, b = measured["zx"]
            next_level = self.level_acc + abs(a) + abs(b) - (self.level_acc >> LEVEL_SHIFT)
        self.bound_pipe = [self._bound()] + self.bound_pipe[:-1]

        # mode control
        accepted = self.smp_valid_q and not self.bist_q
        restart = sel and we and addr == PBUS_CTRL and (wdata >> 2) & 1
        next_blind = self.blind
        next_acq = self.acq_count
        next_converged = self.converged_count
        if restart:
            next_blind = 1
            next_acq = 0
            next_converged = 0
        elif self.blind:
            if self.dd_force or self.acq_count >= self.acq_len:
                next_blind = 0
            elif accepted:
                next_acq = min(self.acq_count + 1, (1 << 20) - 1)
        elif accepted and self.converged_count < CONVERGED_WORDS:
            next_converged = self.converged_count + 1

        if tap_write:
            next_freeze = FREEZE_CYCLES
        elif self.freeze_count:
            next_freeze = self.freeze_count - 1
        else:
            next_freeze = 0

        # alignment line
        read_pointer = (self.write_pointer - (self.align - 1)) & 63
        next_read_word = self.line_word[read_pointer]
        next_read_valid = self.line_valid[read_pointer] and not clear
        # an entry more than ALIGN - 1 behind the write loses its flag
        for entry in range(64):
            if ((self.write_pointer - entry) & 63) >= self.align:
                self.line_valid[entry] = 0
        self.line_valid[read_pointer] = 0
        self.line_word[self.write_pointer] = self.smp_q
        self.line_valid[self.write_pointer] = int(bool(self.smp_valid_q and not clear))
        if clear:
            self.line_valid = [0] * 64
        next_write_pointer = (self.write_pointer + 1) & 63

        # regressor registers
        if clear:
            next_prev = 0
        elif self.cur_valid:
            next_prev = self.cur_word
        else:
            next_prev = self.prev_word
        next_cur_word = self.read_word
        next_cur_valid = self.read_valid and not clear
        next_cur_tau = signed(self.tau_q, 10) if self.tau_valid_q else 0

        # configuration writes
        if sel and we:
            if addr == PBUS_CTRL:
                self.dd_force = (wdata >> 1) & 1
                self.qam16 = (wdata >> 3) & 1
                self.hold = (wdata >> 4) & 1
            elif addr == PBUS_STEP:
                self.step_shifts = wdata & 0xFFFF
            elif addr == PBUS_BLIND_THR:
                self.blind_thr = wdata & 0x3FF
            elif addr == PBUS_ACQ_LEN:
                self.acq_len = wdata & 0xFFFFF
            elif addr == PBUS_ALIGN:
                self.align = max(ALIGN_MIN, wdata & 0x3F)
            elif addr == PBUS_XFER_HOLD:
                self.xfer_hold = wdata & 1

        # commit the edge
        self.tap_re = next_re
        self.tap_im = next_im
        self.phase = next_phase
        self.energy = next_energy
        self.level_acc = next_level
        self.renorm_action = next_action
        self.target = next_target
        self.blind = next_blind
        self.acq_count = next_acq
        self.converged_count = next_converged
        self.freeze_count = next_freeze
        self.write_pointer = next_write_pointer
        self.read_word = next_read_word
        self.read_valid = int(bool(next_read_valid))
        self.prev_word = next_prev
        self.cur_word = next_cur_word
        self.cur_valid = int(bool(next_cur_valid))
        self.cur_tau = next_cur_tau
        if clear:
            self.pipe = [None] * (LMS_LOOP_CYCLES - 1)
        else:
            self.pipe = [new_item] + pipe[:-1]
        if reset:
            self._reset_state()
            self.sym_valid_reg = 0
            self.rvalid_reg = 0
            self.rdata_reg = 0

        # input registers
        self.rst_q = int(bool(values["rst_n"]))
        self.smp_q = values["smp_in"] & ((1 << 64) - 1)
        self.tau_q = values["jit_tau"] & 0x3FF
        if reset:
            self.smp_valid_q = 0
            self.tau_valid_q = 0
            self.pbus_q = (0, 0, 0, 0)
            self.bist_q = 0
        else:
            self.smp_valid_q = int(bool(values["smp_in_valid"]))
            self.tau_valid_q = int(bool(values["jit_valid"]))
            self.pbus_q = (
                int(bool(values["pbus_sel"])),
                int(bool(values["pbus_we"])),
                values["pbus_addr"] & 0xFF,
                values["pbus_wdata"] & 0xFFFFFFFF,
            )
            self.bist_q = int(bool(values["bist_en"]))
        self.cycle += 1
        return outputs

    def run(self, words, valids=None, taus=None, tau_valids=None, commands=None,
            rst_n=None, bist_en=None):
        """Run one cycle per entry of words and return the outputs per cycle.

        valids, taus, tau_valids, rst_n and bist_en are per-cycle sequences
        (valids defaults to all 1, taus to all 0, tau_valids to 1 where a tau
        is given, rst_n to 1, bist_en to 0). commands maps a cycle index to
        (we, addr, wdata), a partition bus command at the ports in that cycle.
        The result is a dict of lists keyed by the output port names.
        """
        count = len(words)
        results = {name: [] for name in Outputs._fields}
        for n in range(count):
            inputs = {
                "smp_in": int(words[n]),
                "smp_in_valid": 1 if valids is None else int(valids[n]),
                "jit_tau": 0 if taus is None else int(taus[n]),
                "jit_valid": (0 if taus is None else 1) if tau_valids is None else int(tau_valids[n]),
                "rst_n": 1 if rst_n is None else int(rst_n[n]),
                "bist_en": 0 if bist_en is None else int(bist_en[n]),
            }
            if commands and n in commands:
                we, addr, wdata = commands[n]
                inputs.update(pbus_sel=1, pbus_we=we, pbus_addr=addr, pbus_wdata=wdata)
            outputs = self.step(inputs)
            for name, value in zip(Outputs._fields, outputs):
                results[name].append(value)
        return results


def valid_symbols(results):
    """Symbols of the valid cycles as lists of (xi, xq, yi, yq)."""
    return [
        unpack_symbol(word)
        for word, valid in zip(results["sym_out"], results["sym_out_valid"])
        if valid
    ]
