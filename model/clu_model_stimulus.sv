// Row generators for the testbench
package clu_stimulus_pkg;
  import clu_pkg::*;
  import clu_model_pkg::*;

  class clu_stimulus;
    clu_row rows[$];

    // Columns stay reserved, with a guard column and row, while a cluster grows
    int busy_until[COLS];
    int walk_lo[$];
    int walk_hi[$];
    int walk_rows[$];
    int walk_first[$];
    int walk_last[$];
    int generated_rows = 0;

    // Random clusters, about starts_per_row new ones in each row
    function void random_clusters(int last_number, int count, int starts_per_row,
                                  int max_height, int max_width, int idle_percent);
      foreach (busy_until[c]) busy_until[c] = -1;
      walk_lo.delete();
      walk_hi.delete();
      walk_rows.delete();
      walk_first.delete();
      walk_last.delete();
      for (int r = 0; r < count; r++) begin
        clu_row item = new(++last_number);
        int s = generated_rows + r;
        for (int k = 0; k < starts_per_row; k++) begin
          for (int attempt = 0; attempt < 8; attempt++) begin
            int width = $urandom_range(max_width, 1);
            int first = $urandom_range(COLS - width);
            int last = first + width - 1;
            int height = $urandom_range(max_height, 1);
            bit free = 1;
            for (int c = first; c <= last; c++) if (busy_until[c] >= s) free = 0;
            if (!free) continue;
            for (int c = (first > 0 ? first - 1 : 0); c <= (last < COLS - 1 ? last + 1 : COLS - 1); c++)
              if (busy_until[c] < s + height) busy_until[c] = s + height;
            walk_first.push_back(first);
            walk_last.push_back(last);
            walk_lo.push_back(first + $urandom_range(width - 1));
            walk_hi.push_back(-1);
            walk_rows.push_back(height);
            break;
          end
        end
        // Each cluster draws a run that touches its run of the row before
        for (int w = walk_rows.size() - 1; w >= 0; w--) begin
          int lo;
          int hi;
          if (walk_hi[w] < 0) begin
            lo = walk_lo[w];
            hi = lo + $urandom_range(walk_last[w] - lo);
          end else begin
            int anchor = $urandom_range(walk_hi[w], walk_lo[w]);
            lo = anchor - $urandom_range(1);
            hi = anchor + $urandom_range(2);
            if (lo < walk_first[w]) lo = walk_first[w];
            if (hi > walk_last[w]) hi = walk_last[w];
          end
          item.set_span(lo, hi);
          walk_lo[w] = lo;
          walk_hi[w] = hi;
          walk_rows[w]--;
          if (walk_rows[w] == 0) begin
            walk_lo.delete(w);
            walk_hi.delete(w);
            walk_rows.delete(w);
            walk_first.delete(w);
            walk_last.delete(w);
          end
        end
        rows.push_back(item);
        if (idle_percent > 0 && $urandom_range(99) < idle_percent) begin
          clu_row gap = new(0);
          gap.idle = $urandom_range(3, 1);
          rows.push_back(gap);
        end
      end
      generated_rows += count;
    endfunction

    // Random fill of a column range, dense enough to fill the tables
    function void random_fill(int last_number, int count, int first, int last, int percent);
      for (int r = 0; r < count; r++) begin
        clu_row item = new(++last_number);
        for (int c = first; c <= last; c++)
          if ($urandom_range(99) < percent) item.set_pixel(c);
        rows.push_back(item);
      end
    endfunction
  endclass

endpackage
