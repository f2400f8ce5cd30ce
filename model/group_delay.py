# ----------------------------------------------------------------------
# group_delay.py    Linearised loop response of each bandwidth setting
# ----------------------------------------------------------------------

import numpy as np

from tru_model import DEFAULT_BW_TABLE

CORE_CLOCK   = 1.125e9
LOOP_LATENCY = 15


# ----------------------------------------------------------------------
# Loop transfer
# ----------------------------------------------------------------------

def open_loop(omega, kp, ki):
    """Open-loop gain per cycle, phases in turns, omega in rad per cycle."""
    z_inverse = np.exp(-1j * omega)
    accumulator = 1.0 / (1.0 - z_inverse)
    return z_inverse ** LOOP_LATENCY * (2.0 ** -kp + 2.0 ** -ki * accumulator) * accumulator


def closed_loop(omega, kp, ki):
    """Tracked phase of cycle n - 2 over the tone phase of the word in cycle n."""
    gain = open_loop(omega, kp, ki)
    return gain / (1.0 + gain)


def group_delay(omega, kp, ki):
    step = omega * 1e-4
    upper = np.angle(closed_loop(omega + step, kp, ki))
    lower = np.angle(closed_loop(omega - step, kp, ki))
    return -np.angle(np.exp(1j * (upper - lower))) / (2 * step)


def bandwidth(kp, ki):
    """First frequency above the peaking at which the magnitude falls to -3 dB."""
    omega = np.geomspace(1e-7, np.pi, 200001)
    magnitude = np.abs(closed_loop(omega, kp, ki))
    below = np.nonzero(magnitude < np.sqrt(0.5))[0][0]
    low, high = omega[below - 1], omega[below]
    for _ in range(60):
        middle = 0.5 * (low + high)
        if abs(closed_loop(middle, kp, ki)) < np.sqrt(0.5):
            high = middle
        else:
            low = middle
    return 0.5 * (low + high)


def residual_share(ki, kr):
    return 1.0 / (1.0 + 2.0 ** (ki - kr))


# ----------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------

def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)) for row in rows]
    lines.append(rule)
    return "\n".join(line.rstrip() for line in lines)


def delay_rows(table=DEFAULT_BW_TABLE):
    rows = []
    for k, (kp, ki, kr, _) in enumerate(table):
        omega_3db = bandwidth(kp, ki)
        rows.append((k, kp, ki,
                     "%.3f" % (omega_3db / (2 * np.pi) * CORE_CLOCK / 1e6),
                     "%.2f" % abs(group_delay(1e-6 * omega_3db, kp, ki)),
                     "%.1f" % group_delay(0.1 * omega_3db, kp, ki)))
    return rows


def residual_rows(table=DEFAULT_BW_TABLE):
    rows = []
    for k, (kp, ki, kr, _) in enumerate(table):
        share = residual_share(ki, kr)
        rows.append((k, ki, kr, "%.4f" % share, "%.4f" % (1.0 - share),
                     "%d" % round(2.0 ** (ki - kr))))
    return rows


def main():
    print(rst_table(("Setting", "KP", "KI", "Bandwidth (MHz)", "Delay at DC (cycles)",
                     "Delay at 1/10 bandwidth (cycles)"), delay_rows()))
    print()
    print(rst_table(("Setting", "KI", "KR", "Left at equalizer", "Taken by loop",
                     "Error per residual"), residual_rows()))


if __name__ == "__main__":
    main()
