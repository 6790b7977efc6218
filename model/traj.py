from fixed import wrap


def block_values(words):
    d1_theta, theta = words[13]
    tau, d2_theta = words[14]
    _, d1_tau = words[15]
    return theta, d1_theta, d2_theta, tau, d1_tau


def trajectory(store, symbols, period, half):
    # One (theta, tau) pair for each output symbol, Q0.32 cycles and Q3.29 samples
    blocks = len(store)

    # Before the centre of block 0, backward steps from it
    theta, d1_theta, d2_theta, tau, d1_tau = block_values(store[0])
    backward = {}
    for step in range(1, half + 1):
        d1_theta = wrap(d1_theta - d2_theta, 32)
        theta = wrap(theta - d1_theta, 32)
        tau = wrap(tau - d1_tau, 32)
        backward[half - step] = (theta, tau)
    points = [backward[symbol] for symbol in range(min(half, symbols))]

    # From each block centre, forward steps to the next centre
    block = -1
    for symbol in range(half, symbols):
        if block + 1 < blocks and symbol == (block + 1) * period + half:
            block += 1
            theta, d1_theta, d2_theta, tau, d1_tau = block_values(store[block])
        points.append((theta, tau))
        theta = wrap(theta + d1_theta, 32)
        d1_theta = wrap(d1_theta + d2_theta, 32)
        tau = wrap(tau + d1_tau, 32)
    return points
