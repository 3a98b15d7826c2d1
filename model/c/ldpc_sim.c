#include <math.h>
#include <stdint.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>
#include <time.h>

#define Z 64
#define COLUMNS 60
#define N (Z * COLUMNS)
#define MAX_ROWS 20
#define MAX_DEGREE 64
#define MAX_ITERATIONS 20
#define LLR_MAX 31
#define APP_MAX 255
#define MAGNITUDE_MAX 31
#define MAX_CELLS 960

/* must match PASSES, SCHEDULE_OVERHEAD, FRAME_CYCLES_LIMIT and LOAD_CYCLES in model/ldpc_gen.py */
#define PASSES 2
#define SCHEDULE_OVERHEAD 2
#define FRAME_CYCLES_LIMIT 7200
static const int load_cycles[5][5] = {
    {120, 160, 160, 160, 104}, {120, 160, 136, 128, 72}, {120, 136, 104, 80, 96},
    {0, 104, 96, 96, 104}, {0, 0, 0, 104, 104}};

static const int rate_rows[5] = {20, 15, 12, 10, 6};
static const char *rate_names[5] = {"2/3", "3/4", "4/5", "5/6", "9/10"};
static const int bits_per_cell[5] = {4, 6, 8, 10, 12};
static const char *constellation_names[5] = {"16-QAM", "64-QAM", "256-QAM", "1024-QAM", "4096-QAM"};

/* default must match LLR_STEPS_PER_NAT in model/channel.py */
static double llr_steps_per_nat = 2.5;

typedef struct {
  int rows;
  int info_groups;
  int k;
  int layers;
  int layer_row[MAX_ROWS];
  int gap[MAX_ROWS];
  int degree[MAX_ROWS];
  int column[MAX_ROWS][MAX_DEGREE];
  int shift[MAX_ROWS][MAX_DEGREE];
  int base[MAX_ROWS][COLUMNS];
  int cycles_per_iteration;
} code_t;

static int read_code(const char *directory, int rate, code_t *code) {
  char path[1024];
  snprintf(path, sizeof path, "%s/ldpc_rate%d.txt", directory, rate);
  FILE *f = fopen(path, "r");
  if (!f) {
    fprintf(stderr, "error: cannot open %s\n", path);
    return -1;
  }

  memset(code, 0, sizeof *code);
  code->rows = rate_rows[rate];
  code->info_groups = COLUMNS - code->rows;
  code->k = Z * code->info_groups;
  for (int r = 0; r < MAX_ROWS; r++)
    for (int c = 0; c < COLUMNS; c++) code->base[r][c] = -1;

  char line[4096];
  while (fgets(line, sizeof line, f)) {
    if (line[0] == '#' || line[0] == '\n') continue;
    int row, gap, used;
    if (sscanf(line, "layer %d gap %d%n", &row, &gap, &used) != 2 || code->layers >= MAX_ROWS ||
        row < 0 || row >= code->rows) {
      fprintf(stderr, "error: %s: bad line: %s", path, line);
      fclose(f);
      return -1;
    }
    int l = code->layers++;
    code->layer_row[l] = row;
    code->gap[l] = gap;
    char *p = line + used;
    int column, shift, n;
    while (sscanf(p, " %d:%d%n", &column, &shift, &n) == 2) {
      if (code->degree[l] >= MAX_DEGREE || column < 0 || column >= COLUMNS || shift < 0 || shift >= Z) {
        fprintf(stderr, "error: %s: bad entry in layer %d\n", path, row);
        fclose(f);
        return -1;
      }
      code->column[l][code->degree[l]] = column;
      code->shift[l][code->degree[l]] = shift;
      code->degree[l]++;
      code->base[row][column] = shift;
      p += n;
    }
    code->cycles_per_iteration += PASSES * code->degree[l] + gap;
  }
  fclose(f);
  if (code->layers != code->rows) {
    fprintf(stderr, "error: %s: %d layers, expected %d\n", path, code->layers, code->rows);
    return -1;
  }
  return 0;
}

static int mode_allowed(int constellation, int rate) {
  if (constellation == 4) return rate == 3 || rate == 4;
  if (constellation == 3) return rate >= 1;
  return 1;
}

static int max_iterations(const code_t *code, int constellation, int rate) {
  int cells = N / bits_per_cell[constellation];
  int cycles = code->cycles_per_iteration + SCHEDULE_OVERHEAD;
  int load = load_cycles[constellation][rate];
  int cap = (FRAME_CYCLES_LIMIT - load) / cycles;
  int iterations = (15 * cells / 2 - load) / cycles;
  if (cap > MAX_ITERATIONS) cap = MAX_ITERATIONS;
  return iterations < cap ? iterations : cap;
}

/* random numbers */
static uint64_t rng_state[4];

static uint64_t rotl(uint64_t x, int k) { return (x << k) | (x >> (64 - k)); }

static uint64_t next_random(void) {
  uint64_t result = rotl(rng_state[1] * 5, 7) * 9;
  uint64_t t = rng_state[1] << 17;
  rng_state[2] ^= rng_state[0];
  rng_state[3] ^= rng_state[1];
  rng_state[1] ^= rng_state[2];
  rng_state[0] ^= rng_state[3];
  rng_state[2] ^= t;
  rng_state[3] = rotl(rng_state[3], 45);
  return result;
}

static void seed_random(uint64_t seed) {
  for (int i = 0; i < 4; i++) {
    seed += 0x9e3779b97f4a7c15ULL;
    uint64_t z = seed;
    z = (z ^ (z >> 30)) * 0xbf58476d1ce4e5b9ULL;
    z = (z ^ (z >> 27)) * 0x94d049bb133111ebULL;
    rng_state[i] = z ^ (z >> 31);
  }
}

static double uniform(void) { return ((next_random() >> 11) + 0.5) * (1.0 / 9007199254740992.0); }

static double gaussian(void) {
  static int cached = 0;
  static double spare;
  if (cached) {
    cached = 0;
    return spare;
  }
  double radius = sqrt(-2.0 * log(uniform()));
  double angle = 2.0 * M_PI * uniform();
  spare = radius * sin(angle);
  cached = 1;
  return radius * cos(angle);
}

/* encoder */
static void rotate_xor(uint8_t *out, const uint8_t *group, int shift) {
  for (int i = 0; i < Z; i++) out[i] ^= group[(i + shift) & (Z - 1)];
}

static void encode(const code_t *code, const uint8_t *info, uint8_t *codeword) {
  uint8_t partial[MAX_ROWS][Z];
  memset(partial, 0, sizeof partial);
  memcpy(codeword, info, code->k);
  for (int r = 0; r < code->rows; r++)
    for (int c = 0; c < code->info_groups; c++)
      if (code->base[r][c] >= 0) rotate_xor(partial[r], info + Z * c, code->base[r][c]);

  uint8_t *parity = codeword + code->k;
  int first = code->info_groups;
  memset(parity, 0, (size_t)Z * code->rows);
  for (int r = 0; r < code->rows; r++)
    for (int i = 0; i < Z; i++) parity[i] ^= partial[r][i];

  for (int i = 0; i < Z; i++) parity[Z + i] = partial[0][i];
  rotate_xor(parity + Z, parity, code->base[0][first]);
  for (int r = 1; r < code->rows - 1; r++) {
    uint8_t *next = parity + Z * (r + 1);
    for (int i = 0; i < Z; i++) next[i] = partial[r][i] ^ parity[Z * r + i];
    if (code->base[r][first] >= 0) rotate_xor(next, parity, code->base[r][first]);
  }
}

static int syndrome_clear(const code_t *code, const uint8_t *bits) {
  for (int r = 0; r < code->rows; r++) {
    uint8_t check[Z] = {0};
    for (int c = 0; c < COLUMNS; c++)
      if (code->base[r][c] >= 0) rotate_xor(check, bits + Z * c, code->base[r][c]);
    for (int i = 0; i < Z; i++)
      if (check[i]) return 0;
  }
  return 1;
}

/* decoder */
static int clip(int value, int limit) { return value > limit ? limit : value < -limit ? -limit : value; }

static int16_t app[N];

static int decode(const code_t *code, const int8_t *llr, int iteration_limit, uint8_t *decoded, int *ok) {
  static int8_t check[MAX_ROWS][MAX_DEGREE][Z];
  int16_t q[MAX_DEGREE][Z];

  for (int n = 0; n < N; n++) app[n] = llr[n];
  memset(check, 0, sizeof check);

  int iterations = 0;
  int clean = 0;
  while (iterations < iteration_limit && !clean) {
    iterations++;
    clean = 1;
    for (int l = 0; l < code->layers; l++) {
      int degree = code->degree[l];
      uint8_t min1[Z], min2[Z], position[Z], signs[Z], parity[Z];
      memset(min1, MAGNITUDE_MAX, sizeof min1);
      memset(min2, MAGNITUDE_MAX, sizeof min2);
      memset(position, 0, sizeof position);
      memset(signs, 0, sizeof signs);
      memset(parity, 0, sizeof parity);

      for (int e = 0; e < degree; e++) {
        int base = Z * code->column[l][e];
        int shift = code->shift[l][e];
        for (int i = 0; i < Z; i++) {
          int read = app[base + ((i + shift) & (Z - 1))];
          parity[i] ^= read < 0;
          int value = clip(read - check[l][e][i], APP_MAX);
          q[e][i] = (int16_t)value;
          int magnitude = value < 0 ? -value : value;
          if (magnitude > MAGNITUDE_MAX) magnitude = MAGNITUDE_MAX;
          signs[i] ^= value < 0;
          if (magnitude < min1[i]) {
            min2[i] = min1[i];
            min1[i] = (uint8_t)magnitude;
            position[i] = (uint8_t)e;
          } else if (magnitude < min2[i]) {
            min2[i] = (uint8_t)magnitude;
          }
        }
      }
      for (int i = 0; i < Z; i++)
        if (parity[i]) clean = 0;

      for (int e = 0; e < degree; e++) {
        int base = Z * code->column[l][e];
        int shift = code->shift[l][e];
        for (int i = 0; i < Z; i++) {
          int magnitude = (position[i] == e ? min2[i] : min1[i]) - 1;
          if (magnitude < 0) magnitude = 0;
          int negative = signs[i] ^ (q[e][i] < 0);
          int update = negative ? -magnitude : magnitude;
          int address = base + ((i + shift) & (Z - 1));
          int written = clip(q[e][i] + update, APP_MAX);
          if ((written < 0) != (app[address] < 0)) clean = 0;
          check[l][e][i] = (int8_t)update;
          app[address] = (int16_t)written;
        }
      }
    }
  }
  for (int n = 0; n < code->k; n++) decoded[n] = app[n] < 0;
  *ok = clean;
  return iterations;
}

/* constellation and demapper */
static int level_of_bits[1 << 6];

static void build_mapping(int k) {
  /* run the demapper's distance terms over every level to get its bit pattern */
  for (int level = -(1 << k) + 1; level < (1 << k); level += 2) {
    int distance = level;
    int pattern = distance < 0;
    for (int j = 1; j < k; j++) {
      distance = (1 << (k - j)) - abs(distance);
      pattern |= (distance < 0) << j;
    }
    level_of_bits[pattern] = level;
  }
}

static int saturate(int value, int limit) { return value > limit ? limit : value < -limit ? -limit : value; }

static void demap_axis(int raw, int k, int csi, int8_t *out) {
  int distance = raw;
  for (int j = 0; j < k; j++) {
    if (j > 0) distance = (1 << (11 - j)) - abs(distance);
    /* gcc shifts negative values arithmetically */
    out[j] = (int8_t)saturate((distance * csi + (1 << (13 - k))) >> (14 - k), LLR_MAX);
  }
}

/* codeword bit index of bit b of cell n, following the bit interleaver */
static int bit_index(int constellation, int n, int b) {
  int m = bits_per_cell[constellation];
  if (constellation == 2) {
    int block = n / 96, c = n % 96;
    int q = c / 12, r = c % 12;
    return Z * (block * 12 + (b + r) % 12) + 8 * q + b;
  }
  int block = n / 64, c = n % 64;
  return Z * (block * m + (b + c) % m) + c;
}

static int csi_for(double sigma2) {
  long csi = lround(8.0 * llr_steps_per_nat * 2.0 / sigma2);
  return csi < 1 ? 1 : csi > 255 ? 255 : (int)csi;
}

static int16_t quantize(double value) {
  long raw = lround(value);
  return (int16_t)(raw > 2047 ? 2047 : raw < -2048 ? -2048 : raw);
}

static void channel(int constellation, const uint8_t *codeword, double sigma2, int csi, int16_t *cell_i,
                    int16_t *cell_q, int8_t *llr) {
  int m = bits_per_cell[constellation];
  int k = m / 2;
  int cells = N / m;
  double unit = (double)(1 << (11 - k));
  double sigma = sqrt(sigma2);
  for (int n = 0; n < cells; n++) {
    int pattern_i = 0, pattern_q = 0;
    for (int j = 0; j < k; j++) {
      pattern_i |= codeword[bit_index(constellation, n, 2 * j)] << j;
      pattern_q |= codeword[bit_index(constellation, n, 2 * j + 1)] << j;
    }
    cell_i[n] = quantize((level_of_bits[pattern_i] + sigma * gaussian()) * unit);
    cell_q[n] = quantize((level_of_bits[pattern_q] + sigma * gaussian()) * unit);

    int8_t axis_i[6], axis_q[6];
    demap_axis(cell_i[n], k, csi, axis_i);
    demap_axis(cell_q[n], k, csi, axis_q);
    for (int j = 0; j < k; j++) {
      llr[bit_index(constellation, n, 2 * j)] = axis_i[j];
      llr[bit_index(constellation, n, 2 * j + 1)] = axis_q[j];
    }
  }
}

static void usage(void) {
  fprintf(stderr,
          "usage: ldpc_sim -c CONSTELLATION -r RATE [-e ES_N0_DB] [-s STEP -t STOP] [-f FRAMES]\n"
          "                [-x FRAME_ERRORS] [-i ITERATIONS] [-S SEED] [-g TABLE_DIR] [-d DUMP]\n"
          "                [-q LLR_STEPS_PER_NAT] [-T FER_TARGET]\n");
  exit(2);
}

int main(int argc, char **argv) {
  int constellation = -1, rate = -1, iteration_limit = -1;
  long frames = 1000, error_target = 0;
  double esn0 = 20.0, step = 0.0, stop = -1.0, fer_target = 0.0;
  uint64_t seed = 1;
  const char *table_dir = "model/gen";
  const char *dump_path = NULL;

  for (int a = 1; a < argc; a++) {
    if (a + 1 >= argc || argv[a][0] != '-' || strlen(argv[a]) != 2) usage();
    const char *value = argv[++a];
    switch (argv[a - 1][1]) {
      case 'c': constellation = atoi(value); break;
      case 'r': rate = atoi(value); break;
      case 'e': esn0 = atof(value); break;
      case 's': step = atof(value); break;
      case 't': stop = atof(value); break;
      case 'f': frames = atol(value); break;
      case 'x': error_target = atol(value); break;
      case 'i': iteration_limit = atoi(value); break;
      case 'S': seed = strtoull(value, NULL, 0); break;
      case 'g': table_dir = value; break;
      case 'd': dump_path = value; break;
      case 'q': llr_steps_per_nat = atof(value); break;
      case 'T': fer_target = atof(value); break;
      default: usage();
    }
  }
  if (constellation < 0 || constellation > 4 || rate < 0 || rate > 4) usage();

  static code_t code;
  if (read_code(table_dir, rate, &code)) return 1;
  if (iteration_limit < 0) {
    if (!mode_allowed(constellation, rate)) {
      fprintf(stderr, "error: %s %s is not an allowed mode, give -i\n", constellation_names[constellation],
              rate_names[rate]);
      return 1;
    }
    iteration_limit = max_iterations(&code, constellation, rate);
  }
  if (iteration_limit < 1 || iteration_limit > MAX_ITERATIONS) {
    fprintf(stderr, "error: iteration limit %d out of range\n", iteration_limit);
    return 1;
  }

  FILE *dump = NULL;
  if (dump_path && !(dump = fopen(dump_path, "wb"))) {
    fprintf(stderr, "error: cannot write %s\n", dump_path);
    return 1;
  }

  int m = bits_per_cell[constellation];
  int cells = N / m;
  build_mapping(m / 2);
  seed_random(seed);
  double es = 2.0 * ((1 << m) - 1) / 3.0;

  printf("# %s rate %s, %d iterations, %d + %d cycles per iteration, seed %llu\n",
         constellation_names[constellation], rate_names[rate], iteration_limit, code.cycles_per_iteration,
         SCHEDULE_OVERHEAD, (unsigned long long)seed);
  printf("# es_n0_db  csi  frames  frame_errors  fer  ber  mean_iterations  not_ok  undetected  seconds\n");

  for (;;) {
    double sigma2 = es / (2.0 * pow(10.0, esn0 / 10.0));
    int csi = csi_for(sigma2);
    long frame_errors = 0, bit_errors = 0, not_ok = 0, undetected = 0, iteration_sum = 0, count = 0;
    clock_t begin = clock();

    for (count = 0; count < frames; count++) {
      uint8_t info[N], codeword[N], decoded[N];
      int16_t cell_i[MAX_CELLS], cell_q[MAX_CELLS];
      int8_t llr[N];
      for (int n = 0; n < code.k; n++) info[n] = (uint8_t)(next_random() >> 63);
      encode(&code, info, codeword);
      if (!syndrome_clear(&code, codeword)) {
        fprintf(stderr, "error: encoder produced a codeword with a nonzero syndrome\n");
        return 1;
      }
      channel(constellation, codeword, sigma2, csi, cell_i, cell_q, llr);

      int ok;
      int iterations = decode(&code, llr, iteration_limit, decoded, &ok);
      int errors = 0;
      for (int n = 0; n < code.k; n++) errors += decoded[n] != info[n];
      iteration_sum += iterations;
      bit_errors += errors;
      frame_errors += errors > 0;
      not_ok += !ok;
      if (ok && errors > 0) {
        int weight = 0;
        for (int n = 0; n < N; n++) weight += (app[n] < 0) != codeword[n];
        fprintf(stderr, "undetected error at %.2f dB, codeword weight %d\n", esn0, weight);
        undetected++;
      }

      if (dump) {
        int32_t header[4] = {cells, iterations, ok, csi};
        fwrite(header, sizeof header, 1, dump);
        fwrite(cell_i, sizeof(int16_t), cells, dump);
        fwrite(cell_q, sizeof(int16_t), cells, dump);
        fwrite(llr, 1, N, dump);
        fwrite(info, 1, code.k, dump);
        fwrite(codeword, 1, N, dump);
        fwrite(decoded, 1, code.k, dump);
        fwrite(app, sizeof(int16_t), N, dump);
      }
      if (error_target && frame_errors >= error_target) {
        count++;
        break;
      }
    }

    double seconds = (double)(clock() - begin) / CLOCKS_PER_SEC;
    printf("%.2f  %d  %ld  %ld  %.3e  %.3e  %.2f  %ld  %ld  %.1f\n", esn0, csi, count, frame_errors,
           (double)frame_errors / count, (double)bit_errors / ((double)count * code.k),
           (double)iteration_sum / count, not_ok, undetected, seconds);
    fflush(stdout);

    if (step <= 0.0 || esn0 + step > stop + 1e-9 || frame_errors == 0) break;
    if ((double)frame_errors / count <= fer_target) break;
    esn0 += step;
  }
  if (dump) fclose(dump);
  return 0;
}
