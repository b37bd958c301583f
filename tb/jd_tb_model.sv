// Solver arithmetic for expectations under another configuration
`timescale 1ns/1ps

package jd_tb_model_pkg;
  import jd_tb_pkg::*;

  function automatic longint sat(longint v, int bits);
    longint top = (longint'(1) <<< (bits - 1)) - 1;
    longint bottom = -(longint'(1) <<< (bits - 1));
    return v > top ? top : v < bottom ? bottom : v;
  endfunction

  function automatic longint rnd(longint v, int shift);
    return (v + (longint'(1) <<< (shift - 1))) >>> shift;
  endfunction

  function automatic longint sample(bit [11:0] v);
    return longint'($signed(v));
  endfunction

  // one carrier-sector timeslot
  class jd_slot;
    int        sector;
    int        response_record [8];
    int        field_record [2];
    longint    bi [8][16][31];
    longint    bq [8][16][31];
    longint    yi [2][22][16];
    longint    yq [2][22][16];
    longint    r0i [16][16];
    longint    r0q [16][16];
    longint    r1i [16][16];
    longint    r1q [16][16];
    bit [31:0] diag [16];

    // Loop bounds are variables so that the simulator does not unroll the loops.
    int        codes = 16;
    int        symbols = 22;
    int        chips = 31;
    int        antennas = 8;
    int        sweeps = 4;

    function new(int sector);
      this.sector = sector;
      foreach (response_record[a]) response_record[a] = -1;
      foreach (field_record[f]) field_record[f] = -1;
    endfunction

    function bit complete();
      foreach (response_record[a]) if (response_record[a] < 0) return 0;
      return field_record[0] >= 0 && field_record[1] >= 0;
    endfunction

    // stored R0, R1 and the diagonal sums
    function void correlate();
      for (int i = 0; i < codes; i++)
        for (int j = 0; j < codes; j++) begin
          longint ci0 = 0, cq0 = 0, ci1 = 0, cq1 = 0;
          for (int a = 0; a < antennas; a++) begin
            longint pi0 = 0, pq0 = 0, pi1 = 0, pq1 = 0;
            if (i < j)
              for (int t = 0; t < chips; t++) begin
                pi0 += bi[a][i][t] * bi[a][j][t] + bq[a][i][t] * bq[a][j][t];
                pq0 += bi[a][i][t] * bq[a][j][t] - bq[a][i][t] * bi[a][j][t];
              end
            for (int u = 0; u < chips - 16; u++) begin
              pi1 += bi[a][i][u + 16] * bi[a][j][u] + bq[a][i][u + 16] * bq[a][j][u];
              pq1 += bi[a][i][u + 16] * bq[a][j][u] - bq[a][i][u + 16] * bi[a][j][u];
            end
            pi0 = sat(rnd(pi0, 14), 12);
            pq0 = sat(rnd(pq0, 14), 12);
            pi1 = sat(rnd(pi1, 14), 12);
            pq1 = sat(rnd(pq1, 14), 12);
            ci0 = a == 0 ? pi0 : sat(ci0 + pi0, 12);
            cq0 = a == 0 ? pq0 : sat(cq0 + pq0, 12);
            ci1 = a == 0 ? pi1 : sat(ci1 + pi1, 12);
            cq1 = a == 0 ? pq1 : sat(cq1 + pq1, 12);
          end
          r0i[i][j] = ci0;
          r0q[i][j] = cq0;
          r1i[i][j] = ci1;
          r1q[i][j] = cq1;
        end
      for (int k = 0; k < codes; k++) begin
        longint sum = 0;
        for (int a = 0; a < antennas; a++)
          for (int t = 0; t < chips; t++) sum += bi[a][k][t] * bi[a][k][t] + bq[a][k][t] * bq[a][k][t];
        diag[k] = sum[31:0];
      end
    endfunction

    static function void reciprocal(bit [31:0] diag, bit [31:0] load, output longint m, output int shift);
      longint den = longint'(diag) + longint'(load);
      int z = 0;
      if (den == 0) begin
        m = 0;
        shift = 0;
        return;
      end
      while ((den >> (z + 1)) != 0) z++;
      m = ((longint'(1) <<< (z + 16)) - 1) / den;
      shift = z + 2;
    endfunction

    // output records of one field
    function void solve_field(int field, config_t cfg, bit force_inactive, ref bit [47:0] out [$]);
      longint di [22][16];
      longint dq [22][16];
      for (int n = 0; n < symbols; n++)
        for (int k = 0; k < codes; k++) begin
          di[n][k] = 0;
          dq[n][k] = 0;
        end
      for (int sweep = 0; sweep < sweeps; sweep++)
        for (int k = 0; k < codes; k++) begin
          longint m;
          int shift;
          reciprocal(diag[k], cfg.load[sweep], m, shift);
          for (int n = 0; n < symbols; n++) begin
            longint acc_i = yi[field][n][k] <<< 12;
            longint acc_q = yq[field][n][k] <<< 12;
            for (int j = 0; j < codes; j++) begin
              longint ri, rq;
              if (j == k) continue;
              ri = j > k ? r0i[k][j] : r0i[j][k];
              rq = j > k ? r0q[k][j] : -r0q[j][k];
              acc_i -= ri * di[n][j] - rq * dq[n][j];
              acc_q -= ri * dq[n][j] + rq * di[n][j];
            end
            if (n < symbols - 1)
              for (int j = 0; j < codes; j++) begin
                acc_i -= r1i[k][j] * di[n + 1][j] - r1q[k][j] * dq[n + 1][j];
                acc_q -= r1i[k][j] * dq[n + 1][j] + r1q[k][j] * di[n + 1][j];
              end
            if (n > 0)
              for (int j = 0; j < codes; j++) begin
                acc_i -= r1i[j][k] * di[n - 1][j] + r1q[j][k] * dq[n - 1][j];
                acc_q -= r1i[j][k] * dq[n - 1][j] - r1q[j][k] * di[n - 1][j];
              end
            if (m == 0 || (force_inactive && !cfg.mask[k])) begin
              di[n][k] = 0;
              dq[n][k] = 0;
            end else begin
              di[n][k] = sat(rnd(acc_i * m, shift), 16);
              dq[n][k] = sat(rnd(acc_q * m, shift), 16);
            end
          end
        end
      out.delete();
      for (int k = 0; k < codes; k++)
        for (int n = 0; n < symbols; n++) begin
          bit [15:0] i16 = di[n][k][15:0];
          bit [15:0] q16 = dq[n][k][15:0];
          out.push_back({1'b0, 4'(sector), 1'(field), 5'(n), 4'(k), !cfg.mask[k], q16, i16});
        end
    endfunction
  endclass

  // Timeslots in link order. A field goes to the oldest timeslot of its
  // carrier-sector that still lacks it, as the link sends field 1 late.
  function automatic void find_slots(jd_case data, ref jd_slot slot [$]);
    slot.delete();
    foreach (data.record[r]) begin
      record_t header = data.record[r];
      if (header.kind == 0) begin
        if (header.antenna == 0) begin
          jd_slot s = new(header.sector);
          slot.push_back(s);
        end
        for (int i = slot.size() - 1; i >= 0; i--)
          if (slot[i].sector == header.sector) begin
            slot[i].response_record[header.antenna] = r;
            break;
          end
      end else if (header.kind == 1) begin
        foreach (slot[i])
          if (slot[i].sector == header.sector && slot[i].field_record[header.field] < 0) begin
            slot[i].field_record[header.field] = r;
            break;
          end
      end
    end
    foreach (slot[i]) if (slot[i].complete()) unpack(data, slot[i]);
  endfunction

  function automatic void unpack(jd_case data, jd_slot s);
    for (int a = 0; a < s.antennas; a++) begin
      int head = data.record[s.response_record[a]].first;
      for (int i = 0; i < 496; i++) begin
        bit [47:0] word = data.beat[head + 1 + i / 2][47:0];
        bit [23:0] value = word[24 * (i % 2) +: 24];
        s.bi[a][i / 31][i % 31] = sample(value[11:0]);
        s.bq[a][i / 31][i % 31] = sample(value[23:12]);
      end
    end
    for (int f = 0; f < 2; f++) begin
      int head = data.record[s.field_record[f]].first;
      for (int i = 0; i < 352; i++) begin
        bit [47:0] word = data.beat[head + 1 + i / 2][47:0];
        bit [23:0] value = word[24 * (i % 2) +: 24];
        s.yi[f][i % 22][i / 22] = sample(value[11:0]);
        s.yq[f][i % 22][i / 22] = sample(value[23:12]);
      end
    end
  endfunction

endpackage
