/*
 * Cycle model of the regressor's history-port arbitration (meq_regressor: burst engines, requests and the
 * round-robin grant of both buffers), for two uses:
 *
 *   - grant_cosim.sv calls grant_model_step() in every cycle beside the RTL and compares the grants;
 *   - built with -DGRANT_ENUMERATE, main() enumerates the start of one unit's burst against every start of
 *     the other three units' bursts, both turn registers and the history writes of a frame, and prints how
 *     late that burst's entries are granted (tests/grant.mk, make grant-delay).
 *
 * State and cycle order follow the RTL: the grant of a cycle is registered (grant_q) and the engine follows
 * it one cycle late; a unit asks for the buffer of current[0], flipped when it was granted in the last
 * cycle; the first requester from the turn gets port 1, the second port 0 unless port 0 writes; the turn
 * moves past the newest grant.
 */
#include <stdio.h>
#include <stdlib.h>
#include <string.h>

#define UNITS 4
/* the burst length, ceil(TAPS / 2): 9 at TAPS 18, the RTL's; the enumeration takes others with -DBURST=N */
#ifndef BURST
#define BURST 9
#endif

typedef struct {
  int active, waiting, current, count, last, grant_q, waiting_sym;
} engine_t;

typedef struct {
  engine_t engine[UNITS];
  int turn[2];                /* position of the one-hot turn of each buffer */
  int write_valid, write_odd; /* history write of this cycle and its buffer */
} arbiter_t;

/* one cycle: requests and symbols at the regressor's ports, the write registered at the end of the cycle;
   returns the units granted in this cycle as a mask */
static int arbiter_step(arbiter_t *s, int hist_req, const int *hist_sym, int write_next, int write_odd_next)
{
  int done[UNITS], wants[UNITS], granted = 0, turn_next[2];
  for (int u = 0; u < UNITS; u++) {
    engine_t *e = &s->engine[u];
    done[u] = e->grant_q && e->last;
    wants[u] = (e->active && !done[u]) ? ((e->current & 1) ^ e->grant_q) : -1;
  }
  for (int b = 0; b < 2; b++) {
#ifdef GRANT_MODEL_BAD
    int writing = 0; /* the bad model forgets that a write takes port 0 */
#else
    int writing = s->write_valid && s->write_odd == b;
#endif
    int first = -1, second = -1;
    for (int k = 0; k < UNITS; k++) {
      int v = (s->turn[b] + k) % UNITS;
      if (wants[v] == b) {
        if (first < 0)
          first = v;
        else if (second < 0)
          second = v;
      }
    }
    if (writing)
      second = -1;
    if (first >= 0)
      granted |= 1 << first;
    if (second >= 0)
      granted |= 1 << second;
    int newest = second >= 0 ? second : first;
    turn_next[b] = newest >= 0 ? (newest + 1) % UNITS : s->turn[b];
  }
  for (int u = 0; u < UNITS; u++) {
    engine_t *e = &s->engine[u];
    int req = (hist_req >> u) & 1;
    if (e->active && !done[u]) {
      if (e->grant_q) {
        e->current = (e->current + 1023) % 1024;
        e->last = e->count == BURST - 2;
        e->count++;
      }
      if (req) {
        e->waiting = 1;
        e->waiting_sym = hist_sym[u];
      }
    } else if (e->waiting) {
      e->active = 1;
      e->current = e->waiting_sym;
      e->count = 0;
      e->last = 0;
      e->waiting = req;
      e->waiting_sym = hist_sym[u];
    } else {
      e->active = req;
      e->current = hist_sym[u];
      e->count = 0;
      e->last = 0;
    }
    e->grant_q = (granted >> u) & 1;
  }
  s->turn[0] = turn_next[0];
  s->turn[1] = turn_next[1];
  s->write_valid = write_next;
  s->write_odd = write_odd_next;
  return granted;
}

/* the co-simulation's interface: one model, reset at the RTL's reset (turn 0001, engines idle) */
static arbiter_t cosim_state;

void grant_model_reset(void)
{
  memset(&cosim_state, 0, sizeof cosim_state);
}

int grant_model_step(int hist_req, int sym0, int sym1, int sym2, int sym3, int write_next, int write_odd_next)
{
  int sym[UNITS] = {sym0, sym1, sym2, sym3};
  return arbiter_step(&cosim_state, hist_req, sym, write_next, write_odd_next);
}

#ifdef GRANT_ENUMERATE
#include <omp.h>

/*
 * Usage: enumerate THREADS [LIMIT]; exit 1 if a burst did not finish, 2 if a stall exceeds LIMIT.
 *
 * Unit 0's request reaches the regressor in cycle 0, so that its engine is active in cycle 1 and entry i is
 * granted in cycle 1 + i when nothing is in the way. The stall of the burst is max over i of
 * (grant cycle of entry i) - (1 + 2i): the cycles by which the update unit's issue of taps 2i and 2i+1, one
 * a cycle from the first entry's arrival, waits for entry i. Enumerated:
 *
 *   - unit 0's earlier burst: none, or requested PREVIOUS_MIN or PREVIOUS_MIN + 1 cycles before;
 *   - each other unit: no burst; one burst requested in a cycle from -START to START; or a burst after burst
 *     from such a cycle on, the next one waiting behind the active one (a request every cycle, more than any
 *     update unit asks for);
 *   - the turn register of each buffer (all 16 pairs, set in cycle -17, before any request);
 *   - the history writes: each of a frame's four second samples absent, early or late in its pair of pin
 *     phases (writes at phase 4j + 4 or 4j + 5 of a 17-cycle frame, even and odd buffer in turn), and the
 *     frame's phase against cycle 0.
 */
#ifndef START
#define START 13
#endif
#define OPTIONS (1 + 2 * (2 * START + 1))
#define FIRST_CYCLE (-17)
#ifndef PREVIOUS_MIN
#define PREVIOUS_MIN 15
#endif

/* whether case a comes before case b in loop order */
static int case_before(const long *a, const long *b)
{
  for (int i = 0; i < 7; i++)
    if (a[i] != b[i])
      return a[i] < b[i];
  return 0;
}

/* an other unit's option in words */
static void describe_option(char *text, size_t size, int option)
{
  if (option == 0)
    snprintf(text, size, "none");
  else if (option <= 2 * START + 1)
    snprintf(text, size, "one burst requested in cycle %d", option - 1 - START);
  else
    snprintf(text, size, "bursts from cycle %d on", option - 2 - 3 * START);
}

int main(int argc, char **argv)
{
  int threads = argc > 1 ? atoi(argv[1]) : 4;
  int limit = argc > 2 ? atoi(argv[2]) : -1; /* the longest stall allowed, none if not given */
  omp_set_num_threads(threads);
  long stall_count[3][16] = {{0}}, first_count[3][16] = {{0}}, last_count[3][32] = {{0}};
  long cases = 0, unfinished = 0;
  int worst[3] = {-1, -1, -1};
  long worst_case[3][7] = {{0}};
#pragma omp parallel
  {
    long l_stall[3][16] = {{0}}, l_first[3][16] = {{0}}, l_last[3][32] = {{0}}, l_cases = 0, l_unfinished = 0;
    int l_worst[3] = {-1, -1, -1};
    long l_case[3][7] = {{0}};
#pragma omp for collapse(3) schedule(dynamic)
    for (int previous = 0; previous < 3; previous++)
      for (int o1 = 0; o1 < OPTIONS; o1++)
        for (int o2 = 0; o2 < OPTIONS; o2++)
          for (int o3 = 0; o3 < OPTIONS; o3++)
            for (int turns = 0; turns < 16; turns++)
              for (int writes = 0; writes < 81; writes++)
                for (int phase = 0; phase < 17; phase++) {
                  int option[UNITS] = {0, o1, o2, o3};
                  int code[4], w = writes;
                  for (int j = 0; j < 4; j++) {
                    code[j] = w % 3;
                    w /= 3;
                  }
                  arbiter_t s;
                  memset(&s, 0, sizeof s);
                  s.turn[0] = turns & 3;
                  s.turn[1] = turns >> 2;
                  int grants = 0, grant_cycle[BURST];
                  int previous_cycle = previous ? -(PREVIOUS_MIN + previous - 1) : 1000;
                  int earlier_left = previous ? BURST : 0;
                  for (int cycle = FIRST_CYCLE; cycle < 100 && grants < BURST; cycle++) {
                    int req = 0, sym[UNITS] = {0, 0, 0, 0};
                    if (cycle == previous_cycle) {
                      req |= 1;
                      sym[0] = 800;
                    }
                    if (cycle == 0) {
                      req |= 1;
                      sym[0] = 400;
                    }
                    for (int k = 1; k < UNITS; k++) {
                      int o = option[k];
                      if (o >= 1 && o <= 2 * START + 1) {
                        if (cycle == o - 1 - START) {
                          req |= 1 << k;
                          sym[k] = 200 * k;
                        }
                      } else if (o > 2 * START + 1) {
                        if (cycle >= o - 2 - 3 * START) {
                          req |= 1 << k;
                          sym[k] = 200 * k + 4 * ((cycle + 64) % 32);
                        }
                      }
                    }
                    /* a write registered now writes in the next cycle */
                    int frame_phase = ((cycle + 1 + phase) % 17 + 17) % 17;
                    int write_next = 0, write_odd = 0;
                    for (int j = 0; j < 4; j++)
                      if (code[j] && frame_phase == (4 + 4 * j + (code[j] == 2)) % 17) {
                        write_next = 1;
                        write_odd = j & 1;
                      }
                    int granted = arbiter_step(&s, req, sym, write_next, write_odd);
                    /* unit 0's grants come in request order, the earlier burst's first */
                    if (granted & 1) {
                      if (earlier_left > 0)
                        earlier_left--;
                      else
                        grant_cycle[grants++] = cycle;
                    }
                  }
                  l_cases++;
                  if (grants < BURST) {
                    l_unfinished++;
                    continue;
                  }
                  int stall = 0;
                  for (int i = 0; i < BURST; i++)
                    if (grant_cycle[i] - 1 - 2 * i > stall)
                      stall = grant_cycle[i] - 1 - 2 * i;
                  l_stall[previous][stall]++;
                  l_first[previous][grant_cycle[0] - 1]++;
                  l_last[previous][grant_cycle[BURST - 1] - BURST]++;
                  /* the example of the worst stall is the first in loop order, whatever the threads */
                  long c[7] = {previous, o1, o2, o3, turns, writes, phase};
                  if (stall > l_worst[previous] ||
                      (stall == l_worst[previous] && case_before(c, l_case[previous]))) {
                    l_worst[previous] = stall;
                    memcpy(l_case[previous], c, sizeof c);
                  }
                }
#pragma omp critical
    {
      for (int p = 0; p < 3; p++) {
        for (int i = 0; i < 16; i++) {
          stall_count[p][i] += l_stall[p][i];
          first_count[p][i] += l_first[p][i];
        }
        for (int i = 0; i < 32; i++)
          last_count[p][i] += l_last[p][i];
        if (l_worst[p] > worst[p] || (l_worst[p] == worst[p] && case_before(l_case[p], worst_case[p]))) {
          worst[p] = l_worst[p];
          memcpy(worst_case[p], l_case[p], sizeof l_case[p]);
        }
      }
      cases += l_cases;
      unfinished += l_unfinished;
    }
  }
  printf("burst length %d; other units' requests from cycle %d to %d; unit 0's earlier burst none, %d or %d cycles "
         "before\n", BURST, -START, START, PREVIOUS_MIN, PREVIOUS_MIN + 1);
  printf("cases %ld\n", cases);
  printf("unfinished %ld\n", unfinished);
  for (int p = 0; p < 3; p++) {
    if (p == 0)
      printf("unit 0 without an earlier burst\n");
    else
      printf("unit 0 with its earlier burst requested %d cycles before\n", PREVIOUS_MIN + p - 1);
    for (int i = 0; i < 16; i++)
      if (first_count[p][i])
        printf("  first entry granted %d cycles late: %ld\n", i, first_count[p][i]);
    for (int i = 0; i < 32; i++)
      if (last_count[p][i])
        printf("  last entry granted %d cycles late: %ld\n", i, last_count[p][i]);
    for (int i = 0; i < 16; i++)
      if (stall_count[p][i])
        printf("  stall %d: %ld\n", i, stall_count[p][i]);
    printf("  worst stall %d, first in loop order with:\n", worst[p]);
    for (int k = 1; k < UNITS; k++) {
      char text[64];
      describe_option(text, sizeof text, (int)worst_case[p][k]);
      printf("    unit %d: %s\n", k, text);
    }
    printf("    turns: even buffer unit %ld first, odd buffer unit %ld first\n", worst_case[p][4] & 3,
           worst_case[p][4] >> 2);
    printf("    writes:");
    for (int j = 0, w = (int)worst_case[p][5]; j < 4; j++, w /= 3) {
      int code = w % 3;
      if (code)
        printf(" symbol %d at frame phase %d;", j, 4 + 4 * j + (code == 2));
      else
        printf(" symbol %d none;", j);
    }
    printf(" cycle 0 at frame phase %ld\n", worst_case[p][6]);
  }
  if (unfinished) {
    printf("FAIL: %ld cases did not finish their burst\n", unfinished);
    return 1;
  }
  for (int p = 0; p < 3; p++)
    if (limit >= 0 && worst[p] > limit) {
      printf("FAIL: a stall of %d cycles, over the %d allowed\n", worst[p], limit);
      return 2;
    }
  if (limit >= 0)
    printf("PASS: no stall over %d cycles\n", limit);
  return 0;
}
#endif
