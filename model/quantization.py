COEFFICIENT_MINIMUM = -2048
COEFFICIENT_MAXIMUM = 2047
LEVEL_MAXIMUM = 2047


def saturate(value, low=COEFFICIENT_MINIMUM, high=COEFFICIENT_MAXIMUM):
    return max(low, min(high, value))


def with_sign(magnitude, negative):
    return -magnitude if negative else magnitude


def dc_multiplier(dc_precision):
    return 8 >> dc_precision


def factor_and_divisor(position, scan_position, intra, matrix, multiplier, old_scale, new_scale):
    if intra and scan_position == 0:
        return 16 * multiplier, 16 * multiplier
    weight = matrix[position]
    return weight * old_scale, weight * new_scale


def dequantize(level, factor, intra):
    if intra:
        magnitude = (abs(level) * factor) >> 4
    elif level:
        magnitude = ((2 * abs(level) + 1) * factor) >> 5
    else:
        magnitude = 0
    return saturate(with_sign(magnitude, level < 0))


def rebuild(level, divisor, intra, intra_dc, multiplier):
    if intra_dc:
        return saturate(multiplier * level)
    if intra:
        magnitude = (abs(level) * divisor) >> 4
    elif level:
        magnitude = ((2 * abs(level) + 1) * divisor) >> 5
    else:
        magnitude = 0
    return saturate(with_sign(magnitude, level < 0))


def requantize_block(levels, drift, scan, matrix, intra, multiplier, old_scale, new_scale):
    """New levels in scan order and the error in natural order of one block."""
    coefficients = [0] * 64
    for scan_position in range(64):
        position = scan[scan_position]
        factor, _ = factor_and_divisor(position, scan_position, intra, matrix, multiplier,
                                       old_scale, new_scale)
        coefficients[position] = dequantize(levels[scan_position], factor, intra)

    # MISMATCH CONTROL
    if sum(coefficients) % 2 == 0:
        coefficients[63] ^= 1

    new_levels = [0] * 64
    error = [0] * 64
    for scan_position in range(64):
        position = scan[scan_position]
        _, divisor = factor_and_divisor(position, scan_position, intra, matrix, multiplier,
                                        old_scale, new_scale)
        intra_dc = intra and scan_position == 0
        coefficient = saturate(coefficients[position] + drift[position])
        dividend = 16 * abs(coefficient)
        if intra:
            dividend += divisor >> 1
        quotient = min(dividend // divisor, LEVEL_MAXIMUM)
        level = with_sign(quotient, coefficient < 0)
        rebuilt = rebuild(level, divisor, intra, intra_dc, multiplier)
        new_levels[scan_position] = level
        error[position] = saturate(coefficient - rebuilt)
    return new_levels, error
