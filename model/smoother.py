from fixed import rnd, sat, wrap

GAIN_SHIFT = 18


def unpack_estimate(words):
    (omega, theta), (alpha, tau), (_, delta) = words[0], words[1], words[2]
    return [theta, omega, alpha, tau, delta]


def unpack_gain(words):
    fields = []
    for word in range(6, 13):
        high, low = words[word]
        fields += [low, high]
    return [fields[0:3], fields[3:6], fields[6:9]], [fields[9:11], fields[11:13]]


def predict(state):
    theta, omega, alpha, tau, delta = state
    return [
        wrap(theta + omega + rnd(alpha, 5), 24),
        sat(omega + rnd(alpha, 4), 24),
        alpha,
        sat(tau + rnd(delta, 5), 24),
        delta,
    ]


def step(estimate, phase_gain, timing_gain, smoothed_next):
    # G d is summed exactly over each row and rounded once, so the order of the products is free
    predicted = predict(estimate)
    difference = [wrap(smoothed_next[0] - predicted[0], 24)]
    difference += [sat(smoothed_next[i] - predicted[i], 24) for i in range(1, 5)]
    smoothed = []
    for row in range(3):
        total = sum(phase_gain[row][col] * difference[col] for col in range(3))
        smoothed.append(estimate[row] + rnd(total, GAIN_SHIFT))
    for row in range(2):
        total = sum(timing_gain[row][col] * difference[3 + col] for col in range(2))
        smoothed.append(estimate[3 + row] + rnd(total, GAIN_SHIFT))
    smoothed[0] = wrap(smoothed[0], 24)
    return [smoothed[0]] + [sat(value, 24) for value in smoothed[1:]]


def trajectory_words(state, recip_p, recip_p2):
    theta, omega, alpha, tau, delta = state
    rate_product = alpha * recip_p2
    d1_theta = wrap(rnd(omega * recip_p, 19) + rnd(rate_product, 29), 32)
    d2_theta = rnd(rate_product, 28)
    d1_tau = rnd(delta * recip_p, 24)
    return {
        13: (d1_theta, wrap(theta << 8, 32)),
        14: (tau << 8, d2_theta),
        15: (0, d1_tau),
    }


def smooth(store, recip_p, recip_p2):
    # store: the forward filter's words of each block; words 13 to 15 are added in place
    blocks = len(store)
    smoothed = unpack_estimate(store[blocks - 1])
    for block in range(blocks - 2, -1, -1):
        store[block + 1].update(trajectory_words(smoothed, recip_p, recip_p2))
        phase_gain, timing_gain = unpack_gain(store[block])
        smoothed = step(unpack_estimate(store[block]), phase_gain, timing_gain, smoothed)
    store[0].update(trajectory_words(smoothed, recip_p, recip_p2))
    return store
