/* Long single-band run of the block form */

#include <math.h>
#include <stdint.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>

#define WINDOWS 8

typedef struct {
    int id;
    int rate;
    int position;
    long blocks;
    long settle;
    int gain;
    int dither;
    int64_t tone_numerator;
    int64_t tone_denominator;
    double amplitude;
    int64_t ylimit;
    int extra;
    int64_t m[4][4];
    int64_t eu[8][4];
    int64_t ev[8][4];
    int64_t pm[4][4];
    int64_t hb[24];
    int64_t c1, c2, r2, alpha1, beta1, alpha2, beta2;
} config_t;

static int64_t clamp_state(int64_t value, int64_t limit, int *clamped)
{
    if (value >= limit) {
        *clamped = 1;
        return limit - 1;
    }
    if (value < -limit) {
        *clamped = 1;
        return -limit;
    }
    return value;
}

static int64_t saturate10(int64_t value)
{
    if (value > 511)
        return 511;
    if (value < -512)
        return -512;
    return value;
}

static uint32_t lfsr_block(uint32_t state)
{
    return ((state << 8) | (((state >> 15) ^ (state >> 10)) & 0xFF)) & 0x7FFFFF;
}

static void multiply(double out[4][4], double left[4][4], double right[4][4])
{
    double result[4][4];
    for (int i = 0; i < 4; i++)
        for (int j = 0; j < 4; j++) {
            double sum = 0.0;
            for (int m = 0; m < 4; m++)
                sum += left[i][m] * right[m][j];
            result[i][j] = sum;
        }
    memcpy(out, result, sizeof(result));
}

static int read_config(FILE *input, config_t *c)
{
    if (fscanf(input, "%d %d %d %ld %ld %d %d %ld %ld %lf %ld %d", &c->id, &c->rate, &c->position,
               &c->blocks, &c->settle, &c->gain, &c->dither, &c->tone_numerator,
               &c->tone_denominator, &c->amplitude, &c->ylimit, &c->extra) != 12)
        return 0;
    for (int i = 0; i < 4; i++)
        for (int m = 0; m < 4; m++)
            if (fscanf(input, "%ld", &c->m[i][m]) != 1)
                return -1;
    for (int t = 0; t < 8; t++)
        for (int i = 0; i < 4; i++)
            if (fscanf(input, "%ld", &c->eu[t][i]) != 1)
                return -1;
    for (int t = 0; t < 8; t++)
        for (int i = 0; i < 4; i++)
            if (fscanf(input, "%ld", &c->ev[t][i]) != 1)
                return -1;
    for (int j = 0; j < 4; j++)
        for (int m = 0; m < 4; m++)
            if (fscanf(input, "%ld", &c->pm[j][m]) != 1)
                return -1;
    c->hb[0] = 0;
    for (int l = 1; l <= 23; l++)
        if (fscanf(input, "%ld", &c->hb[l]) != 1)
            return -1;
    if (fscanf(input, "%ld %ld %ld %ld %ld %ld %ld", &c->c1, &c->c2, &c->r2, &c->alpha1,
               &c->beta1, &c->alpha2, &c->beta2) != 7)
        return -1;
    return 1;
}

static int run(const config_t *c, long trace_blocks)
{
    /* Widen formats by extra bits */
    int shift = 14 + c->extra;
    int64_t limit = (int64_t)1 << (19 + c->extra);
    int64_t input_weight = (int64_t)32 << c->extra;
    int64_t decision_weight = (int64_t)1 << shift;
    int64_t half = (int64_t)1 << (shift - 1);
    int64_t ylimit = c->ylimit << c->extra;
    double state_scale = (double)decision_weight;

    /* Build the exact sample step */
    double scale = 16384.0;
    double a[4][4] = {
        {c->c1 / scale, -c->r2 / scale, 0.0, 0.0},
        {1.0, 0.0, 0.0, 0.0},
        {c->alpha1 / scale, c->beta1 / scale, c->c2 / scale, -c->r2 / scale},
        {0.0, 0.0, 1.0, 0.0},
    };
    double power[16][4][4];
    double a_power_b[16][4];
    memset(power, 0, sizeof(power));
    for (int i = 0; i < 4; i++)
        power[0][i][i] = 1.0;
    for (int t = 1; t < 16; t++)
        multiply(power[t], a, power[t - 1]);
    for (int t = 0; t < 16; t++)
        for (int i = 0; i < 4; i++)
            a_power_b[t][i] = power[t][i][0] + power[t][i][2];

    /* Arrange HS by history window */
    int64_t hs_u[4][12];
    int64_t hs_v[4][20];
    memset(hs_u, 0, sizeof(hs_u));
    memset(hs_v, 0, sizeof(hs_v));
    for (int j = 0; j < 4; j++) {
        for (int lag = 1; lag < 9 + j; lag++)
            hs_u[j][8 + j - lag] = c->hb[lag];
        for (int lag = j + 1; lag < 13 + j; lag++)
            hs_v[j][20 + j - lag] = c->hb[lag];
    }

    int64_t u_history[12] = {0};
    int64_t v_history[24] = {0};
    int64_t x_old[4] = {0};
    int64_t x_last[4] = {0};
    uint32_t lfsr[4];
    for (int lane = 0; lane < 4; lane++)
        lfsr[lane] = 0x5A5A5A + lane;

    long events = 0;
    long ones = 0;
    int64_t max_x = 0;
    int64_t max_z = 0;
    int64_t max_y = 0;
    double max_d = 0.0;
    double window_d[WINDOWS] = {0.0};
    long window_length = (c->blocks - c->settle) / WINDOWS;
    long restart_block = -1;

    for (long k = 0; k < c->blocks; k++) {
        /* Restart cold */
        if (k == restart_block) {
            memset(u_history, 0, sizeof(u_history));
            memset(v_history, 0, sizeof(v_history));
            memset(x_old, 0, sizeof(x_old));
            memset(x_last, 0, sizeof(x_last));
            restart_block = -1;
        }

        /* Shift history, take input */
        memmove(u_history, u_history + 4, 8 * sizeof(int64_t));
        memmove(v_history, v_history + 4, 20 * sizeof(int64_t));
        for (int lane = 0; lane < 4; lane++) {
            int64_t n = 4 * k + lane;
            int64_t phase_index = (n * c->tone_numerator) % c->tone_denominator;
            double phase = 2.0 * M_PI * (double)phase_index / (double)c->tone_denominator;
            int64_t sample = (int64_t)floor(c->amplitude * 32767.0 * sin(phase) + 0.5);
            int64_t product = sample * c->gain;
            int64_t dither = c->dither ? (int64_t)(lfsr[lane] & 0x1FFFFF) : (1 << 20);
            u_history[8 + lane] = saturate10((product + dither) >> 21);
            lfsr[lane] = lfsr_block(lfsr[lane]);
        }

        /* Update the band state */
        int clamped = 0;
        int64_t x_new[4];
        int64_t z_new[4];
        for (int i = 0; i < 4; i++) {
            int64_t sum = 0;
            for (int m = 0; m < 4; m++)
                sum += c->m[i][m] * x_old[m];
            for (int t = 0; t < 8; t++) {
                sum += c->eu[t][i] * input_weight * u_history[7 - t];
                sum -= c->ev[t][i] * decision_weight * v_history[7 - t];
            }
            x_new[i] = clamp_state((sum + half) >> shift, limit, &clamped);
        }
        for (int j = 0; j < 4; j++) {
            int64_t sum = 0;
            for (int m = 0; m < 4; m++)
                sum += c->pm[j][m] * x_old[m];
            for (int t = 0; t < 8; t++)
                sum -= c->hb[j + 13 + t] * decision_weight * v_history[7 - t];
            z_new[j] = clamp_state((sum + half) >> shift, limit, &clamped);
        }

        /* Decide the four samples */
        int64_t y[4];
        int over = 0;
        for (int j = 0; j < 4; j++) {
            int64_t input_terms = 0;
            int64_t decision_terms = 0;
            for (int index = 0; index < 12; index++)
                input_terms += hs_u[j][index] * u_history[index];
            for (int index = 0; index < 20; index++)
                decision_terms += hs_v[j][index] * v_history[index];
            int64_t value = ((int64_t)256 << c->extra) * u_history[8 + j] + z_new[j] + ((input_terms + 256) >> 9)
                            - decision_terms;
            for (int lag = 1; lag <= j; lag++)
                value -= c->hb[lag] * v_history[20 + j - lag];
            y[j] = value;
            v_history[20 + j] = value >= 0 ? 1 : -1;
            if (value >= 0)
                ones++;
            if (llabs(value) > ylimit)
                over = 1;
            if (llabs(value) > max_y)
                max_y = llabs(value);
        }

        /* Measure the chain difference */
        double d_block = 0.0;
        if (k >= 1) {
            for (int i = 0; i < 4; i++) {
                double advance = 0.0;
                for (int m = 0; m < 4; m++)
                    advance += power[4][i][m] * (x_last[m] / state_scale);
                for (int t = 0; t < 4; t++) {
                    advance += a_power_b[t][i] * (u_history[7 - t] / 512.0);
                    advance -= a_power_b[12 + t][i] * (double)v_history[7 - t];
                }
                double difference = fabs(x_new[i] / state_scale - advance) * scale;
                if (difference > d_block)
                    d_block = difference;
            }
        }
        if (k >= c->settle) {
            if (d_block > max_d)
                max_d = d_block;
            long window = (k - c->settle) / window_length;
            if (window >= WINDOWS)
                window = WINDOWS - 1;
            if (d_block > window_d[window])
                window_d[window] = d_block;
        }

        for (int i = 0; i < 4; i++) {
            if (llabs(x_new[i]) > max_x)
                max_x = llabs(x_new[i]);
            if (llabs(z_new[i]) > max_z)
                max_z = llabs(z_new[i]);
        }

        /* Monitor saturation */
        if (clamped || over) {
            events++;
            if (restart_block < 0 || k >= restart_block)
                restart_block = k + 8;
        }

        if (k < trace_blocks) {
            printf("trace %d %ld u", c->id, k);
            for (int j = 0; j < 4; j++)
                printf(" %ld", (long)u_history[8 + j]);
            printf(" v");
            for (int j = 0; j < 4; j++)
                printf(" %ld", (long)v_history[20 + j]);
            printf(" x");
            for (int i = 0; i < 4; i++)
                printf(" %ld", (long)x_new[i]);
            printf(" z");
            for (int j = 0; j < 4; j++)
                printf(" %ld", (long)z_new[j]);
            printf(" y");
            for (int j = 0; j < 4; j++)
                printf(" %ld", (long)y[j]);
            printf(" d %.9f\n", d_block);
        }

        memcpy(x_old, x_last, sizeof(x_old));
        memcpy(x_last, x_new, sizeof(x_last));
    }

    printf("result %d %d %d %ld %ld %ld %ld %ld %ld %.6f", c->id, c->rate, c->position, c->blocks,
           events, (long)max_x, (long)max_z, (long)max_y, ones, max_d);
    for (int w = 0; w < WINDOWS; w++)
        printf(" %.6f", window_d[w]);
    printf("\n");
    fflush(stdout);
    return 0;
}

int main(int argc, char **argv)
{
    long trace_blocks = 0;
    if (argc < 2) {
        fprintf(stderr, "usage: long_run CONFIG_FILE [TRACE_BLOCKS]\n");
        return 2;
    }
    if (argc > 2)
        trace_blocks = atol(argv[2]);
    FILE *input = fopen(argv[1], "r");
    if (!input) {
        perror(argv[1]);
        return 2;
    }
    config_t config;
    int status;
    int count = 0;
    while ((status = read_config(input, &config)) == 1) {
        run(&config, trace_blocks);
        count++;
    }
    fclose(input);
    if (status < 0 || count == 0) {
        fprintf(stderr, "long_run: malformed configuration after %d entries\n", count);
        return 2;
    }
    return 0;
}
