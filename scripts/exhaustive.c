/* Exhaustive simulation of a small AND-inverter graph over every value of its
 * variables, for scripts/netlist_equiv.py. It proves that pairs of literals are
 * equal on all 2^n values of n variables, or prints the first value where one
 * pair differs.
 *
 * usage: exhaustive FILE FIRST COUNT
 *   FILE   line 1: "VARIABLES NODES PAIRS"; then NODES lines "A B", the
 *          inputs of each AND node in topological order; then PAIRS lines
 *          "G R". A literal is 2 * index + complement: index 0 is false,
 *          1 to VARIABLES the variables, and the nodes follow in order.
 *   FIRST, COUNT  the blocks to simulate, of 2^11 values each (the value's
 *          low 11 bits lie within a block, its high bits are the block's
 *          number), so that several processes can share one graph.
 * exit 0 and "equal" when no pair differs on any value of the blocks; exit 1
 * and "differs VALUE PAIR" at the first difference; exit 2 on bad input. */

#include <stdint.h>
#include <stdio.h>
#include <stdlib.h>

#define WORDS 32 /* 64-bit words a block: 2^11 values */
#define LOW_BITS 11

static uint64_t lane_pattern(int variable)
{
    static const uint64_t patterns[6] = {
        0xAAAAAAAAAAAAAAAAull, 0xCCCCCCCCCCCCCCCCull, 0xF0F0F0F0F0F0F0F0ull,
        0xFF00FF00FF00FF00ull, 0xFFFF0000FFFF0000ull, 0xFFFFFFFF00000000ull};
    return patterns[variable];
}

int main(int argc, char **argv)
{
    if (argc != 4) {
        fprintf(stderr, "usage: exhaustive FILE FIRST COUNT\n");
        return 2;
    }
    FILE *file = fopen(argv[1], "r");
    if (!file) {
        perror(argv[1]);
        return 2;
    }
    long variables, nodes, pairs;
    if (fscanf(file, "%ld %ld %ld", &variables, &nodes, &pairs) != 3 || variables < 0 || variables > 40 ||
        nodes < 0 || pairs < 1) {
        fprintf(stderr, "%s: bad header\n", argv[1]);
        return 2;
    }
    long count = 1 + variables + nodes;
    uint32_t *left = malloc(sizeof(uint32_t) * (size_t)(nodes + 1));
    uint32_t *right = malloc(sizeof(uint32_t) * (size_t)(nodes + 1));
    uint32_t *gold = malloc(sizeof(uint32_t) * (size_t)pairs);
    uint32_t *revised = malloc(sizeof(uint32_t) * (size_t)pairs);
    uint64_t *values = aligned_alloc(64, sizeof(uint64_t) * WORDS * (size_t)count);
    if (!left || !right || !gold || !revised || !values) {
        fprintf(stderr, "out of memory\n");
        return 2;
    }
    for (long i = 0; i < nodes; i++) {
        unsigned long a, b;
        if (fscanf(file, "%lu %lu", &a, &b) != 2 || (long)(a >> 1) > variables + i || (long)(b >> 1) > variables + i) {
            fprintf(stderr, "%s: bad node %ld\n", argv[1], i);
            return 2;
        }
        left[i] = (uint32_t)a;
        right[i] = (uint32_t)b;
    }
    for (long i = 0; i < pairs; i++) {
        unsigned long g, r;
        if (fscanf(file, "%lu %lu", &g, &r) != 2 || (long)(g >> 1) >= count || (long)(r >> 1) >= count) {
            fprintf(stderr, "%s: bad pair %ld\n", argv[1], i);
            return 2;
        }
        gold[i] = (uint32_t)g;
        revised[i] = (uint32_t)r;
    }
    fclose(file);

    long long first = atoll(argv[2]);
    long long blocks = atoll(argv[3]);
    long long total = variables > LOW_BITS ? 1LL << (variables - LOW_BITS) : 1;
    if (first < 0 || blocks < 0 || first + blocks > total) {
        fprintf(stderr, "blocks %lld to %lld lie outside 0 to %lld\n", first, first + blocks, total);
        return 2;
    }

    for (int w = 0; w < WORDS; w++)
        values[w] = 0;
    for (long v = 0; v < variables && v < LOW_BITS; v++)
        for (int w = 0; w < WORDS; w++)
            values[WORDS * (v + 1) + w] = v < 6 ? lane_pattern((int)v) : (((w >> (v - 6)) & 1) ? ~0ull : 0ull);

    for (long long block = first; block < first + blocks; block++) {
        for (long v = LOW_BITS; v < variables; v++) {
            uint64_t fill = ((block >> (v - LOW_BITS)) & 1) ? ~0ull : 0ull;
            for (int w = 0; w < WORDS; w++)
                values[WORDS * (v + 1) + w] = fill;
        }
        for (long i = 0; i < nodes; i++) {
            const uint64_t *a = values + WORDS * (size_t)(left[i] >> 1);
            const uint64_t *b = values + WORDS * (size_t)(right[i] >> 1);
            uint64_t ma = (left[i] & 1) ? ~0ull : 0ull;
            uint64_t mb = (right[i] & 1) ? ~0ull : 0ull;
            uint64_t *y = values + WORDS * (size_t)(1 + variables + i);
            for (int w = 0; w < WORDS; w++)
                y[w] = (a[w] ^ ma) & (b[w] ^ mb);
        }
        for (long p = 0; p < pairs; p++) {
            const uint64_t *g = values + WORDS * (size_t)(gold[p] >> 1);
            const uint64_t *r = values + WORDS * (size_t)(revised[p] >> 1);
            uint64_t flip = ((gold[p] ^ revised[p]) & 1) ? ~0ull : 0ull;
            for (int w = 0; w < WORDS; w++) {
                uint64_t differ = g[w] ^ r[w] ^ flip;
                if (differ) {
                    int bit = __builtin_ctzll(differ);
                    unsigned long long value = ((unsigned long long)block << LOW_BITS) | ((unsigned)w << 6) | (unsigned)bit;
                    if (variables < 64) /* positions past 2^n repeat earlier values */
                        value &= (1ull << variables) - 1;
                    printf("differs %llu %ld\n", value, p);
                    return 1;
                }
            }
        }
    }
    printf("equal\n");
    return 0;
}
