// Tile stream builder

package tmc_top_stream_pkg;

  import tmc_pkg::*;
  import tmc_ref_pkg::*;

  typedef struct {
    word_t data;
    bit    last;
  } beat_t;

  typedef enum int {
    FAULT_NONE,
    FAULT_DUPLICATE_DECISION,
    FAULT_DROP_DECISION,
    FAULT_SHORT_SAMPLES,
    FAULT_LONG_SAMPLES,
    FAULT_POSITION,
    FAULT_PAIRING,
    FAULT_WIDTH
  } fault_t;

  class tile_streams;

    // Beats waiting at each tile core
    beat_t       decision[LANES][$];
    beat_t       sample[LANES][$];

    // Beats of each queued CTU, for pacing the decisions
    int unsigned decision_beats[LANES][$];
    int unsigned sample_beats[LANES][$];

    // Forget everything, as a tile core reset does
    function void clear();
      for (int k = 0; k < LANES; k++) begin
        decision[k].delete();
        sample[k].delete();
        decision_beats[k].delete();
        sample_beats[k].delete();
      end
    endfunction

    // Tell whether any beat is still waiting
    function bit empty();
      for (int k = 0; k < LANES; k++) begin
        if (decision[k].size() != 0 || sample[k].size() != 0) begin
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    // Queue one CTU on a tile's streams, tlast on the last beat of each
    function void add_ctu(int tile, ref word_t decision_words[$], ref word_t sample_words[$]);
      for (int n = 0; n < decision_words.size(); n++) begin
        decision[tile].push_back('{data: decision_words[n], last: n == decision_words.size() - 1});
      end
      for (int n = 0; n < sample_words.size(); n++) begin
        sample[tile].push_back('{data: sample_words[n], last: n == sample_words.size() - 1});
      end
      decision_beats[tile].push_back(decision_words.size());
      sample_beats[tile].push_back(sample_words.size());
    endfunction

    // Queue a whole picture on some tiles, with at most one malformed CTU in one or two tiles
    function void add_picture(picture_t picture, fault_t fault, int fault_tile, int fault_ctu,
                              logic [LANES-1:0] tiles = '1, int second_tile = -1);
      word_t decision_words[$];
      word_t sample_words[$];
      word_t spare[$];
      word_t extra;
      int    rows;
      int    index;

      rows = picture_ctu_rows(picture);
      for (int k = 0; k < LANES; k++) begin
        if (!tiles[k]) begin
          continue;
        end
        index = 0;
        for (int row = 0; row < rows; row++) begin
          for (int col = 0; col < int'(picture.tile_cols[k]); col++) begin
            decision_words.delete();
            sample_words.delete();
            ctu_streams(picture, k, col, row, decision_words, sample_words);
            if ((k == fault_tile || k == second_tile) && index == fault_ctu) begin
              case (fault)
                FAULT_DUPLICATE_DECISION: begin
                  spare.delete();
                  add_ctu(k, decision_words, spare);
                end
                FAULT_DROP_DECISION: begin
                  decision_words.delete();
                end
                FAULT_SHORT_SAMPLES: begin
                  void'(sample_words.pop_back());
                end
                FAULT_LONG_SAMPLES: begin
                  extra = sample_words[sample_words.size() - 1];
                  sample_words.insert(sample_words.size() - 1, extra);
                end
                FAULT_POSITION: begin
                  decision_words[0][27:24] = decision_words[0][27:24] + 4'd1;
                  decision_words[0][15:8] = decision_words[0][15:8] + 8'd1;
                end
                FAULT_PAIRING: begin
                  sample_words[0][255:248] = sample_words[0][255:248] + 8'd1;
                end
                FAULT_WIDTH: begin
                  decision_words[0][35:32] = 4'd0;
                end
                default: begin
                end
              endcase
            end
            add_ctu(k, decision_words, sample_words);
            index++;
          end
        end
      end
    endfunction

  endclass

endpackage
