// Vector tag

package vector_pkg;

  // fields that travel with a 16-chip vector from its reads to its energy
  typedef struct packed {
    logic       decover;
    logic [1:0] generation;
    logic [1:0] carrier;
    logic [5:0] entry;
    logic [5:0] mac;
    logic [2:0] len;
    logic [6:0] vector;
    logic       first;
    logic       last;
    logic       negate;
  } vector_tag_t;

endpackage
