#include <cstdint>

#include "bridge_model.h"

namespace {

bridge::Quat quat(int w, int x, int y, int z) {
  bridge::Quat q;
  q.w = w;
  q.x = x;
  q.y = y;
  q.z = z;
  return q;
}

}  // namespace

extern "C" void reference_row(int start_w, int start_x, int start_y, int start_z, int end_w,
                              int end_x, int end_y, int end_z, int render_w, int render_x,
                              int render_y, int render_z, int focal_x, int focal_y, int panel_cx,
                              int panel_cy, int row_time_step, int lens_cx, int lens_cy,
                              int red_scale, int blue_scale, int row, long long* x0,
                              long long* y0, long long* w0, long long* dx, long long* dy,
                              long long* dw, int* spare, int* overflows) {
  bridge::EyeFrameParams params;
  params.start = quat(start_w, start_x, start_y, start_z);
  params.end = quat(end_w, end_x, end_y, end_z);
  params.render = quat(render_w, render_x, render_y, render_z);
  params.focal_x = static_cast<uint32_t>(focal_x);
  params.focal_y = static_cast<uint32_t>(focal_y);
  params.panel_cx = static_cast<uint32_t>(panel_cx);
  params.panel_cy = static_cast<uint32_t>(panel_cy);
  params.row_time_step = static_cast<uint32_t>(row_time_step);
  const bridge::Reciprocals reciprocals = bridge::frame_reciprocals(params.focal_x, params.focal_y);
  const bridge::RowSetupDetail detail = bridge::row_setup_detail(params, reciprocals, row);
  const bridge::RowRecord& record = detail.record;
  bridge::ChromaOptions chroma;
  chroma.enabled = true;
  chroma.red_scale = red_scale;
  chroma.blue_scale = blue_scale;
  chroma.lens_cx = static_cast<uint32_t>(lens_cx);
  chroma.lens_cy = static_cast<uint32_t>(lens_cy);
  const bridge::ChromaDetail upgrade = bridge::chroma_row_setup(detail, params, chroma);
  for (int index = 0; index < 8; ++index) spare[index] = upgrade.spare[index];
  *overflows = upgrade.overflows;
  *x0 = record.x0;
  *y0 = record.y0;
  *w0 = record.w0;
  *dx = record.dx;
  *dy = record.dy;
  *dw = record.dw;
}

extern "C" void reference_sample(long long x0, long long y0, long long w0, long long dx,
                                 long long dy, long long dw, int lane, int k, int source_cx,
                                 int source_cy, int* x6, int* y6) {
  bridge::RowRecord record;
  record.x0 = x0;
  record.y0 = y0;
  record.w0 = w0;
  record.dx = dx;
  record.dy = dy;
  record.dw = dw;
  const bridge::Position position = bridge::reproject(record, lane, k,
                                                      static_cast<uint32_t>(source_cx),
                                                      static_cast<uint32_t>(source_cy));
  *x6 = position.x6;
  *y6 = position.y6;
}

extern "C" void reference_planes(const int* spare, int lane, int k, int red_x, int red_y, int blue_x,
                                 int blue_y, int green_x6, int green_y6, int* positions) {
  bridge::RowRecord record;
  for (int index = 0; index < 8; ++index) record.spare[index] = spare[index];
  bridge::PlaneOffsets fixed;
  fixed.red_x = red_x;
  fixed.red_y = red_y;
  fixed.blue_x = blue_x;
  fixed.blue_y = blue_y;
  bridge::Position green;
  green.x6 = green_x6;
  green.y6 = green_y6;
  const std::array<bridge::Position, 3> planes =
      bridge::plane_positions(green, bridge::lane_offsets(record, fixed, lane, k));
  for (int plane = 0; plane < 3; ++plane) {
    positions[2 * plane] = planes[plane].x6;
    positions[2 * plane + 1] = planes[plane].y6;
  }
}

extern "C" int reference_saturation(const int* spare, int plane_red, int plane_blue, int lane, int k) {
  bridge::RowRecord record;
  for (int index = 0; index < 8; ++index) record.spare[index] = spare[index];
  return bridge::lane_offset_saturation(record, static_cast<uint32_t>(plane_red), static_cast<uint32_t>(plane_blue),
                                        lane, k);
}
