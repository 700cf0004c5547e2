/* the arbitration model with the write port's rule left out, for make grant-cosim-bad: the co-simulation
   must fail on it */
#define GRANT_MODEL_BAD
#include "grant_model.c"
