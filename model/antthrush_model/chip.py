# ---------------------------------------------------------------------------
# chip.py : job lists and results as the host sees them
# ---------------------------------------------------------------------------

from . import frontend
from . import lanes as lane_model
from . import regs
from . import spectrum

# Sign of the Doppler offset that the host gives the cells of a satellite whose
# CODE entry sets ROTATE. The code generator turns the code by exp(+j pi m /
# 16384), and the load wipes off exp(-j 2 pi D n / 2^28), so the signal must
# turn the same way: the offset is -500 Hz.
ROTATE_DOPPLER_SIGN = -1


class UnitModels:
    """Arithmetic of the units, from the unit reference models."""

    def code_points(self, xb_init, rotate):
        return frontend.code_points(xb_init, rotate)

    def load_points(self, l5_words, doppler, fold):
        return frontend.load_points(l5_words, doppler, fold)

    def code_transform(self, points, twiddles):
        return spectrum.code_transform(points, twiddles)

    def correlate(self, points, code_spectrum, twiddles):
        return spectrum.correlate(points, code_spectrum, twiddles)

    def refine(self, l1_words, l5_words, registers, lanes):
        names = dict(zip(lane_model.REGISTER_NAMES, range(0x10, 0x20)))
        values = {name: registers[address] for name, address in names.items()}
        result = lane_model.run_round(frontend.words_to_nibbles(l1_words),
                                      frontend.words_to_nibbles(l5_words), values, lanes)
        return result.scores, result.best_lane, result.best_score


class Chip:
    """Results of job lists on one capture, as written to the result registers."""

    def __init__(self, twiddles, lanes=regs.LANES, units=None, revision=regs.REVISION):
        self.twiddles = list(twiddles)
        self.lanes = lanes
        self.revision = revision
        self.units = units if units is not None else UnitModels()
        self.registers = regs.RegisterFile(lanes, revision)
        self.code_spectrum = None
        self.code_spectra = {}

    def write_lane_registers(self, values):
        for address, value in values.items():
            assert address in regs.LANE_REGISTERS
            self.registers.write(address, value)

    def lane_registers(self):
        return {address: self.registers.read(address) for address in regs.LANE_REGISTERS}

    def run_list(self, entries, capture):
        """Carries out a job list and returns the result registers it wrote.

        entries are the JOB words from entry 0 and capture the fe_data bytes
        of the 32,768 stored samples, first sample first. Returns a dictionary
        of address to value. The entry at which the list ended and whether it
        ended on an error are left in job_index and job_error, and the
        CODE_EXPONENT that each CODE entry wrote in code_exponents.
        """
        l1_words, l5_words = frontend.capture_words([int(byte) for byte in capture])
        results = {}
        self.code_exponents = {}
        cell = 0
        index = 0
        error = False
        entries = list(entries) + [0] * (regs.JOB_ENTRIES - len(entries))
        for index, word in enumerate(entries):
            opcode = word >> 28
            operand = word & 0x0FFFFFFF
            if opcode == regs.END:
                break
            if opcode > regs.REFINE:
                error = True
                break
            if opcode == regs.CAPTURE:
                self.registers.values[regs.STATUS] |= regs.CAPTURED
                continue
            if opcode == regs.CODE:
                xb_init = operand & 0x1FFF
                rotate = bool(operand >> 13 & 1)
                key = (xb_init, rotate)
                if key not in self.code_spectra:
                    points = self.units.code_points(xb_init, rotate)
                    self.code_spectra[key] = self.units.code_transform(points, self.twiddles)
                self.code_spectrum, exponent = self.code_spectra[key]
                results[regs.CODE_EXPONENT] = exponent & 0x1F
                self.code_exponents[index] = exponent & 0x1F
            elif opcode == regs.CELL:
                fold = operand >> 24 & 0x3
                if fold == 3 or cell == regs.CELL_SLOTS:
                    error = True
                    break
                doppler = operand & 0xFFFFFF
                points = self.units.load_points(l5_words, doppler, fold)
                peak_index, peak_power, power_mean, exponent, second_index, second_power = \
                    self.units.correlate(points, self.code_spectrum, self.twiddles)
                base = regs.PEAK_INDEX + 4 * cell
                results[base] = peak_index & 0x3FFF
                results[base + 1] = peak_power & 0xFFFFFFFF
                results[base + 2] = power_mean & 0xFFFFFFFF
                results[base + 3] = exponent & 0x3F
                if self.revision >= regs.SECOND_PEAK_REVISION:
                    results[regs.SECOND_INDEX + 2 * cell] = second_index & 0x3FFF
                    results[regs.SECOND_POWER + 2 * cell] = second_power & 0xFFFFFFFF
                cell += 1
            elif opcode == regs.REFINE:
                scores, best_lane, best_score = self.units.refine(
                    l1_words, l5_words, self.lane_registers(), self.lanes)
                for lane, score in enumerate(scores):
                    results[regs.LANE_SCORE + lane] = score & 0xFFFFFFFF
                results[regs.BEST_LANE] = best_lane & 0xF
                results[regs.BEST_SCORE] = best_score & 0xFFFFFFFF
        for address, value in results.items():
            self.registers.set_result(address, value)

        # the list ends on END, an error or after entry 15, with LIST_DONE either way
        self.registers.set_job_index(index)
        if error:
            self.registers.raise_flag(regs.JOB_ERROR)
        self.registers.irq_status |= regs.LIST_DONE
        self.job_index = index
        self.job_error = error
        return results
